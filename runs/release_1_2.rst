Release 1.2
===========

Release 1.2 brings the zero-vector bias (interface specification, section
"Search result") as a functional ECO on release 1.1's routed partition. The
figures below come from one clean run, ``make signoff SIGNOFF_RECORD=--record``
in a fresh clone of commit 35e851b with ``build/`` empty, which ended
``signoff: 6872 s, passed``. It rebuilt release 1.1 from the unchanged
``rtl/`` and scripts, signed it off, ran the ECO on its routed partition and
signed off both ECO configurations. The release checks below ran on the
same build afterwards.

Start
-----

The rebuilt start equals release 1.1. Both of its sign-offs passed (29 and
30 checks), with the figures of the release 1.1 run at c240473.

.. list-table:: Start against release 1.1 (sign-off figures and make cell-classes)
   :header-rows: 1

   * - figure
     - release 1.1 (c240473)
     - start (35e851b)
   * - partition setup / hold slack, ns
     - +0.750 / +0.094
     - +0.750 / +0.094
   * - top setup / hold slack, ns
     - +0.056 / +0.075
     - +0.056 / +0.075
   * - placed cells, partition and top
     - 17,655 and 16,994
     - 17,655 and 16,994
   * - partition cells by class: logic, repeaters, hold, clock tree, diodes,
       ties, port buffers
     - 13,169, 2,145, 717, 666, 216, 423, 288
     - 13,169, 2,145, 717, 666, 216, 423, 288

The patch
---------

The patched RTL goes through the project's synthesis script in the copy
under ``build/eco`` (14,201 cells, 3,417 registers, against 14,010 and
3,399). ``scripts/eco_patch.py`` simulates both synthesized netlists on 4,096
random values of every register, input and memory output, and compares the
next state of every register, clock-gate enable, memory input and output. It
finds 18 new registers (``u_tree.zero_cost[16:0]``,
``u_prediction.zero_bias``) and 71 changed ones (``u_tree.previous_dx`` and
``previous_dy``, ``u_prediction.vector_dx``, ``vector_dy`` and ``cost``,
``u_output.out_data[33:0]`` and the two queue entries' bit 33). Their
combinational cones in the patched netlist, down to registers, inputs and
memory outputs, hold 472 cells, which the ECO stage copies in as
``eco_cell_0`` to ``eco_cell_471``.

The ECO stage (``flow/scripts/partition_eco.tcl``) then

* creates the cells, nets and new scan flops by query and moves the D pins
  of the changed registers onto the new cones,
* sweeps the gates that the change left without a load, 212 cells with the
  diodes on their nets,
* hangs each new flop on the nearest leaf of the tree's gated branch
  (``_00165_``) that has a free load and clocks no port register: seven on
  ``clknet_leaf_1``, six on ``clknet_leaf_0``, two on ``clknet_leaf_14``,
  two on ``clknet_leaf_75`` and one on ``clknet_leaf_13``, each flop at its
  leaf buffer,
* takes reset and scan enable from the nearest net of their trees with a
  free load, and puts each new flop ahead of the nearest scan flop of its
  branch, taking over its scan input; every flop of that branch lies on the
  segment of ``scan_in[2]``, so the 18 go there,
* places the new cells in sites freed of filler with every start cell held,
  routes the 783 nets whose pins changed again and repairs their antennas.

The cells, connections and nets are listed by name in the stage's record,
``build/eco/build/search_partition/eco/record.txt``, and the removed cells
in ``signoff/search_partition_eco_frozen.toml``, which ``make eco-frozen``
writes from that record and ``make signoff`` compares with it.

.. list-table:: Frozen check of the partition's ECO configuration
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 490, 212, 0, 0
   * - nets rerouted
     - 1,179 (783 whose pins changed, the rest moved by the detailed router
       to make way)
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes beyond the 18 new flops and 212 removed cells listed

.. figure:: search_partition_eco_cells.png

   The ECO's new cells and flops in the partition, its other cells left out
   (make picture-eco on the release run's layout).

Before and after
----------------

.. list-table:: Partition before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.1 (start)
     - release 1.2
   * - placed cells
     - 17,655
     - 17,934 (12,996 synthesized logic, 472 of the ECO's cones)
   * - setup / hold slack at sign-off, ns
     - +0.750 / +0.094
     - +0.650 / +0.094
   * - full-load / idle power, mW (make idle-power, a partition)
     - 23.89 to 23.93 / 1.327 to 1.328
     - 24.06 / 1.330
   * - all standard cells of the design, load / idle, mW
     - 103.390 / 12.012
     - 104.058 / 12.023 (idle 11.6%)
   * - frozen check
     - n/a
     - pass, figures above

The partition's own power check reads 21.219 mW against 21.084 mW. The top's
layout, netlist and wires are release 1.1's: its frozen check finds no
change on any routing layer, and its sign-off on the ECO'd partition's views
gives setup +0.056 ns and hold +0.075 ns, as before.

Views
   The LEF keeps outline, pins and obstructions; the antenna values of 11
   input pins change. In the slow view the partition's latest clock-tree path
   grows by 0.026 ns (rise) and 0.050 ns (fall), from the new flops on leaves
   late in the tree, and the output arcs of ``out_data`` move by up to
   0.17 ns, since the new cones load those registers' outputs and their nets
   were routed again. The top passes on these views with its slack unchanged,
   and the views lie within 0.027 ns of flat timing.

Project checks
--------------

Every check passed on the ECO'd design by the copy's own rules: flat timing
in every mode at both corners (func setup +0.056 ns slow, hold +0.088 ns
fast), view correlation (0.027 ns at ``out_data[33]``), SRAM slack 1.421 and
1.604 ns, the delivered clock, the IR split (0.024% + 0.245%), idle power
11.6% with 873 of 17,365 flops free-running, netlist BIST on all 16 SRAMs,
scan shift through 16 chains (1,078 to 1,100 flops, 2.0% apart, the four
chains through ``scan_in[2]`` of each partition holding the new flops),
four-state checks, and the record latency, whose bias picture has three MBs
take (0, 0) within 8 cycles. The bench prints ``zero_bias_mbs 0`` for the
workload, whose random picture never comes within 16 * ``lambda`` of B at
(0, 0), with 8,498 cycles an MB and a band start of 900 cycles as before.
``make equivalence-eco`` proves the ECO'd netlist equal to the patched RTL
with the equivalence checker.

Attempts
--------

.. list-table:: Attempts on the ECO, judged on the ECO stage's own extraction
   :header-rows: 1

   * - attempt
     - result
     - kept
   * - flops placed with their gates at the mean of their neighbours
     - setup -0.253 ns at ``out_data[27]`` from ``zero_cost[1]``, mended by
       repair on the new cells to +0.07 ns; sign-off then failed clock slew,
       185.6 ps at ``zero_cost[9]/CLK`` (limit 150 ps), a flop 300 um from its
       leaf
     - no
   * - flops at their leaf buffers, gates settled between them
     - setup +0.54 ns with no repair; every sign-off check passes
     - yes
   * - only the changed nets routed, every other net held as special wires
       in a session of the router's own
     - 152 pins of new cells without an access point; freeing the nets whose
       Metal2 passes over them freed 430 nets, more than the 396 that the
       router moves by itself
     - no
   * - leaves that drive other tree buffers used last
     - one flop on ``clknet_leaf_0`` in place of six; the latest clock path
       grew as much, and setup fell to +0.25 ns
     - no
   * - gates on a port register's nets placed at that register
     - setup -0.14 ns before repair, the view's minimum period 6.97 ns
     - no

Release checks
--------------

On the same build after ``make signoff``:

* ``signoff run --release`` on the partition's ECO configuration, in a
  folder of its own: ``SIGNOFF PASS search_partition_eco: 31 passed``.
* ``signoff run --release`` on the top's ECO configuration, in a folder of
  its own: ``SIGNOFF PASS motion_search_eco: 32 passed``.
* ``make handoff-eco``: 59 files in the manifest.
* ``make antenna-strict-eco``: ``antenna: 0 markers`` on the top's GDS
  merged with the ECO'd partition.
* ``make doc-tables-eco RUN_COMMIT=35e851b``: the documents' tables.

Not checked
-----------

* The capture of C0 at 32 columns: the design is built at 16.
* A band start shortened by a taken (0, 0) at a band's last MB: the workload
  takes no bias.
* The new bias cases are one test in the run ``+test=lambda``, after its own
  cases, since the sign-off command allows twelve runs and release 1.1 has
  twelve. The sign-off draw of mutants holds none in the new logic; nine
  hand-made mutants of it are all caught by the bench.
