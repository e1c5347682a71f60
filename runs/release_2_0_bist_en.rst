Release 2.0, bist_en sampled only by timed registers, flat reading of the partition mended
=========================================================================================

Release 2.0 at fd0579f (RTL and layout of a32f5d1) was run again at its
ports, and two things remained. ``bist_en`` acted within the cycle in which
it changed on paths that no mode timed, and the layout of a32f5d1 failed
``make view-correlation``. Each was mended at its cause with a test or check
that fails before the mend and passes after. Both levels were then laid out
once more, and signed off with every project check in one ``make signoff``
from an empty build.

bist_en on untimed paths
------------------------

Cause
   Both ``tready`` pins were ``tready_q & ~bist_en``, and the ingresses, the
   top's March controller, ``bist_running`` and the start decision acted on
   the pin within the cycle in which it changed. func held ``bist_en`` at 0
   by case analysis, bist at 1, and the flow cut its setup, so no mode timed
   a change of the pin, although it changes in functional operation.

Mend
   Only registers sample the pin, all on the same edge: each ingress's ready
   register, which now drives ``tready`` alone (6603565); a register at the
   top, ``bist_en_q``, ahead of the memory clocks, the top's controller and
   the start decision (bbfc969); and each partition's own register, as
   before. ``tready`` falls at the edge that first samples ``bist_en`` high
   and never changes within a cycle; a beat on offer in the cycle in which
   ``bist_en`` rises is transferred at the next edge. func no longer holds
   ``bist_en`` and the flow no longer cuts it, so both time it at 45% of the
   period into those registers (60% at the partition's port), and the
   partition's views carry its setup arcs (c54e3b1). bist still holds it at
   1, since it stays high through a run.

Test
   The bench's ``bist`` run (``+test=bist_beat`` alone) raises ``bist_en``
   an eighth of a period after a falling edge with the first beat of a
   picture on offer and ``s_ref_tready`` high, and checks that neither
   ``tready`` changes within that cycle, that the beat is transferred at the
   next edge, that both are low after it and unchanged within the cycle in
   which ``bist_en`` falls, and that the picture is searched as sent, for 8
   and 400 cycles of ``bist_en``. At every edge the bench fails a ``tready``
   that is high after an edge that sampled ``bist_en`` high. On the RTL of
   fd0579f the run fails four times (``tready changed within the cycle in
   which bist_en rose``, ``the first beat ... was not transferred on the next
   edge``). With the mend it passes, as do the other eleven runs and
   ``bist_stop``, ``bist_restart``, ``first_load`` and ``band_starts``.

A first form of the mend
   The first form (bbfc969) kept ``tready = tready_q & ~bist_en_q``. Its
   register ``bist_en_q``, placed by its other loads about 450 um from the
   ingresses, reached both ``tready`` ports over 2.3 to 2.45 ns of wire at
   placement, and the top's clock tree came out 49 to 68 levels deep, with a
   latency of 4.5 to 6.2 ns and the registers' mean at 6.45 ns. The ring
   reset's bounded path, whose input delay counts from that mean, then
   missed by 0.84 ns once routed. The layout of the old RTL with the new
   constraints gave 19 to 35 levels, that of the new RTL with the old
   constraints 42 to 60, so the RTL was the cause, not the timing of
   ``bist_en``. With the ready registers sampling the pin (6603565), the
   tree has 17 to 33 levels and a latency of 2.3 to 4.0 ns.

The view-correlation miss
-------------------------

Cause
   The view was right and the flat reading was not. Flat timing read the
   partition's extraction beneath each instance with ``read_spef -path``,
   which reduces coupling capacitance to ground by default and, beneath an
   instance path, drops every coupling capacitance on the partition's port
   nodes. ``out_data[23]``, driven by a ``sg13g2_buf_1``, has 6.6 fF of
   coupling to ``out_data[25]`` and 6.6 fF to ``out_data[31]`` on its port
   node. The partition's own reading and its slow view give the inner part
   of the net 0.0558 pF (the extraction's 0.0498 pF times its capacitance
   unit of 1.12), the flat reading gave it 0.0410 pF, and the driver saw
   0.0553 pF with the top's wire where the view saw 0.0700 pF: 0.058 ns
   early at the top's hold buffer. ``out_data[25]``, the other end of that
   coupling, read 0.058 ns too.

Mend
   ``flow/scripts/partition_parasitics.tcl`` reads the partition's
   extraction beneath each instance with ``-keep_capacitive_coupling``,
   which counts the coupling at full value, for flat-timing, delivered-clock,
   idle-power, view-correlation and the hand-off's flat kit (a9d6b92). On the
   layouts of a32f5d1 the same path then reads 4.789 ns against the view's
   4.794 ns.

Check
   ``make flat-parasitics`` sums, for each of the 293 ports of partition 0,
   the totals of the two nets that meet at the pin in the two extractions,
   each times its capacitance unit, and fails a flat wire capacitance more
   than 0.5% away. On the layouts of a32f5d1 the old reading fails it at 30
   ports (worst 26%, ``out_data[44]``), the kept coupling reads within
   0.01%. ``test-flat-parasitics`` runs it with the old reading and expects
   the failure.

Layout and sign-off
-------------------

Both levels were built from the RTL to GDS by ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` from an empty build at c54e3b1,
which then ran the sign-off command on each level and every project check.
It ended ``signoff: 8073 s, passed``. The partition's sign-off took about
3,500 s on 8 cores. The same layouts built ahead of that run in another build
folder have the same final DEF of each level, and the views against flat
timing on them, on the partition's extraction and the top's flow
extraction, read at most 0.034 ns.

.. code-block:: text

   SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 8073 s, passed

.. list-table:: Sign-off figures at c54e3b1
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, slow corner, func and bist
     - +0.748 ns
     - +0.069 ns (``u_reset_sync`` release stage to block staging 0)
   * - hold, fast corner, func and bist
     - +0.044 ns
     - +0.005 ns (``ring_rst_n`` to ``u_ring_node.frame[27]``)
   * - shift hold, fast corner
     - +0.045 ns
     - +0.101 ns
   * - placed cells, of them spare
     - 24,816, 290
     - 15,776, 190
   * - hold delay cells and buffers at the top
     - -
     - 1,282, of them 151 on 142 output ports (1,888 and 248 at a32f5d1)
   * - clock latency and skew, slow corner
     - 1.524 ns, 0.262 ns
     - 4.215 ns, 0.694 ns
   * - power on the workload, typical corner
     - 26.2 mW
     - 113.7 mW, the partitions by their views
   * - static IR drop
     - 0.025%
     - 0.303% (estimate, partitions by Liberty)
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 90%, 80%
     - 97%, 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The top's first global route ends with 4 tracks over on 4 gcell edges, all
with free tracks; the tightest area is at the east edge by the output
merger (113% of what detailed routing can fill). Detailed routing is clean.

.. image:: release_2_0_bist_en_top_routed.png

.. image:: release_2_0_bist_en_partition_routed.png

Project checks
--------------

.. list-table:: Project checks on the layout of c54e3b1
   :header-rows: 1

   * - check
     - result
   * - ``make xprop``
     - no unknown control output 400 cycles after reset, on RTL, synthesis and layout netlists
   * - ``make record-latency``
     - 8 cycles with one partition and with four, at most 11 with records meeting
   * - ``make scan-shift``
     - 16 chains of 1,327 to 1,331 flops, 256 bits through each
   * - ``make bist-netlist``
     - March C- on all 16 SRAMs in 10,253 cycles; a stuck bit fails it
   * - ``make sram-slack``
     - paths from a macro output 1.414 ns (partition) and 1.378 ns (top) at worst, into a macro 4.9 ns or more, against 0.714 ns
   * - ``make flat-timing``
     - every mode at both corners; func and bist setup +0.084 ns (slow), hold +0.005 ns (fast), across the boundary +0.576 and +0.260 ns; shift +16.514 and +0.106 ns
   * - ``make delivered-clock``
     - pass at both corners
   * - ``make flat-parasitics``
     - 293 ports of partition 0 within 0.01% of the two extractions at both corners
   * - ``make view-correlation``
     - at most 0.034 ns optimistic (``out_data[17]``, slow output setup); output hold within 0.003 ns, inputs (209, ``bist_en`` now among them) within 0.015 ns
   * - ``make idle-power``
     - 8.4% of full load (12.5 of 148.6 mW); 878 of 21,409 flops (4.1%) on free-running branches
   * - ``make ir-split``
     - partition 0.025% of its 1.5% share, top 0.303% of its 1.0% (estimate), 0.327% together of 2.5%
   * - ``make cell-classes``
     - written for both levels
   * - ``make check-floorplan``, run after
     - every rule passes: 51.96% utilization, channels 30.2 and 30.0 um, 16 chains of 231 and 232 top flops and 4 of 1,096 to 1,099 partition flops
   * - ``make test-timing-checks``, run after
     - each check fails on its bad input, ``test-flat-parasitics`` among them

.. code-block:: text

   corner port    check    ports optimism_ns  worst
   slow   output  hold        77      0.003  out_data[21]
   slow   output  setup       77      0.034  out_data[17]
   slow   input   hold       209      0.000  ring_rst_n
   slow   input   setup      209      0.015  bc_data[4]
   fast   output  hold        77      0.002  out_kind
   fast   output  setup       77     -0.001  ring_so
   fast   input   hold       209     -0.000  ring_shift
   fast   input   setup      209      0.011  bc_data[4]
   view-correlation: PASS

Hold margins on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-correlation`` on this layout, over every hold endpoint, gives
the flow's largest optimism below (ns). At the fast corner every class is
within its margin but the top's scan class, whose largest figure, +0.035 ns
at ``u_partition1/scan_in[0]``, lies on an endpoint with 4.224 ns of hold
slack at sign-off (99th percentile +0.006 ns).

.. code-block:: text

   level, mode, corner       scan     sram     port     rest
   partition func fast     +0.008   +0.008   +0.004   +0.019
   partition func slow     +0.026   +0.021   +0.015   +0.064
   partition shift fast    +0.008        -   +0.005   +0.022
   top func fast           +0.035   +0.014   +0.032   +0.045
   top func slow           +0.101   +0.042   +0.102   +0.149
   top shift fast          +0.035        -   +0.040   +0.045
   margin                    0.02     0.04     0.05     0.05

CI passed in a fresh clone of dc0703a with an empty HOME in 1,119 s.

Not run
-------

The hand-off views, ``make antenna-strict``, ``make
extraction-correlation`` and ``signoff run --release``. ``make equivalence``
runs in CI on the partition after global placement.
