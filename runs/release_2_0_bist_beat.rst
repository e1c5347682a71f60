Release 2.0, a beat taken as bist_en rises kept through a BIST run
==================================================================

Release 2.0 at e7166d1 (RTL and layout of c54e3b1) was run again at its
ports at 32 and 16 columns. The beat that the registered ``tready``
transfers at the edge that first samples ``bist_en`` high did not survive a
BIST run. The fault was mended at its cause with a test that fails before
the mend and passes after, the top was laid out once more, and both levels
were signed off with every project check in one ``make signoff``.

The lost beat
-------------

Cause
   The strip ingress took the beat at that edge into its queue and raised
   ``write_req`` on ``head_valid`` alone, so the beat was written to the
   strip buffer in the cycles after the edge, while ``bist_en`` was already
   high. The top's March C- controller then wrote every word of both strip
   buffer macros, ending with zeros, and the word of that beat was lost
   before the rest of the picture arrived. The current ingress writes the
   block staging the same way.

Mend
   The strip buffer and the block staging grant no ingress write while the
   top's register of ``bist_en`` is high, while a BIST select of their
   macros is set, or in the cycle after one clears (65a382c). A beat taken at
   the edge that first samples ``bist_en`` high waits in the ingress queue
   through the run and is written after it, outside the wrappers' quiet
   cycles around ``A_BIST_EN``. The handshake at both ports is unchanged:
   ``tready`` is still the register alone.

Test
   The bench's ``bist`` run (888d7eb): the second ``bist_beat`` case, which
   held ``bist_en`` high for 400 cycles without a run, now runs a whole BIST
   run between the edge that takes the first beat and ``bist_en`` falling,
   on a picture at lambda 0 whose MB (0, 0) copies the reference difference
   at (-16, -8), so that its best candidate holds that beat's pixels. The
   first ``bist_stop`` case now starts with that picture's first beat
   waiting in the ingress and stops 500 cycles into the run, while the top
   tests the strip buffer, and the picture must then be searched as sent.
   ``run_bist`` now waits for ``bist_done`` to fall before it counts a run,
   since an earlier run's ``bist_done`` stays high until a start.

   On the RTL of e7166d1 the ``bist`` run fails with five wrong beats and
   the wrappers' ``A_BIST_EN`` assertion: MB (0, 0)'s record and first
   prediction beat in the whole-run case (``...0111f8f1`` at the record's
   low end where ``...0000f8f0`` is expected), and in the stop case the
   assertion and three wrong beats.
   With the mend the ``bist`` run passes at 32 and at 16 columns (a copy of
   the package with ``COLUMNS`` = 16), as do the other eleven runs at 32
   columns, ``bist_stop`` and ``bist_beat`` alone, and the unit benches.

   Removing the tail cycle from the strip buffer's hold makes the stop case
   fail on the wrappers' assertion alone; removing ``bist_en`` from it makes
   both cases fail on the records.

Weaknesses
   * No bench case reaches the current ingress's part of the mend. Its first
     beat of a picture is taken only after the reference ingress has started
     the picture, whose beats are then already in the strip buffer, so with
     the core idle, as the interface specification requires for a change of
     ``bist_en``, no ``s_cur_`` beat is transferred at that edge. The block
     staging's hold is the strip buffer's, by construction.
   * The sign-off command's mutants run without assertions. A mutant that
     drops the tail cycle of the hold changes no record, so the bench
     catches it only through the wrappers' assertion, which the mutant runs
     leave out.
   * The select term of the hold matters only when ``bist_en`` falls on the
     edge at which a controller selects its next macro. No run stops there.

Layout
------

The top holds both memory ports, so the RTL change touched the top alone.
The partition's synthesis was run again from the new RTL files and gave the
same netlist, so its layout is the one of c54e3b1, with the same final DEF.

The first layout of the top (888d7eb) routed clean with 3 tracks over on 3
gcell edges at the first global route, and a sign-off run of both levels
from an empty build at 888d7eb passed the partition (SIGNOFF PASS, setup
+0.748 ns, hold +0.044 ns), but the top's slack check failed: hold missed by
0.006 ns at two data inputs of the strip buffer's reference macro
(``A_DIN[2]`` and ``A_DIN[12]``, fast corner, func and bist). That run was
stopped there. The repair after the tree had left those inputs the SRAM
class's 0.04 ns on placement wires, and routing took 0.045 ns of it; the
flow read them at +0.006 and +0.007 ns on the routed wires, 0.011 ns better
than sign-off, with 18 memory inputs under the class margin and no other
end under 0.05 ns.

The top's routed ECO now sets the hold classes after its setup repair and
repairs hold, mending only the ends under their class's margin (c12bbcc).
On the same routing it inserted 9 delay cells and routed 80 nets again; the
flow's worst hold came to +0.04 ns, and sign-off's slack check of that
layout read hold +0.031 ns.

Sign-off
--------

Both levels were built and signed off by ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_CORES=12`` at c12bbcc, in the build of the
stopped run, so the partition's layout was kept and the top's was built
again from its floorplan with the new ECO; the top's final DEF equals the
one of a trial build of the same commit. The run then ran the sign-off
command on each level and every project check, and ended ``signoff: 10643
s, passed``.

.. code-block:: text

   SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 10643 s, passed

.. list-table:: Sign-off figures at c12bbcc
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, slow corner, func and bist
     - +0.748 ns
     - 0 ns: ``scan_lockup_9_2`` borrows 0.026 ns on its path from
       ``g_partition[1].u_retiming.bc_data[99]``; into flip-flops +0.171 ns
       (the strip buffer's BIST compare)
   * - hold, fast corner, func and bist
     - +0.044 ns
     - +0.031 ns (the strip buffer's reference data inputs)
   * - shift hold, fast corner
     - +0.045 ns
     - +0.111 ns
   * - placed cells, of them spare
     - 24,816, 290
     - 16,521, 200
   * - hold delay cells and buffers at the top
     - -
     - 1,815, of them 387 on chains to the 142 output ports (1,282 and 151
       at c54e3b1)
   * - clock latency and skew, slow corner
     - 1.524 ns, 0.262 ns
     - 4.332 ns, 0.765 ns
   * - power on the workload, typical corner
     - 26.2 mW
     - 113.9 mW, the partitions by their views
   * - static IR drop
     - 0.025%
     - 0.324% (estimate, partitions by Liberty)
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 90%, 80%
     - 97%, 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The top's first global route ends with 3 tracks over on 3 gcell edges, all
with free tracks; the tightest area is at the north-east corner by the
output merger (113% of what detailed routing can fill). Detailed routing is
clean. The lockup latch's path runs through two inverters at 1.25 to 1.38 ns
of slew; the flow read it at +0.27 ns, and the difference was not traced.
The growth of the top's hold cells came with the new placement (the repair
at global route inserted 1,107) and was not traced.

.. image:: release_2_0_bist_beat_top_routed.png

The partition's layout, the same as at c54e3b1:

.. image:: release_2_0_bist_en_partition_routed.png

Project checks
--------------

.. list-table:: Project checks on the layout of c12bbcc
   :header-rows: 1

   * - check
     - result
   * - ``make xprop``
     - no unknown control output 400 cycles after reset, on RTL, synthesis and layout netlists
   * - ``make record-latency``
     - 8 cycles with one partition and with four, at most 11 with records meeting
   * - ``make scan-shift``
     - 16 chains of 1,328 to 1,331 flops, 256 bits through each
   * - ``make bist-netlist``
     - March C- on all 16 SRAMs in 10,253 cycles; a stuck bit fails it
   * - ``make sram-slack``
     - paths from a macro output 1.414 ns (partition) and 1.365 ns (top) at worst, into a macro 4.8 ns or more, against 0.714 ns
   * - ``make flat-timing``
     - every mode at both corners; func and bist setup 0 ns (slow, the same latch), hold +0.031 ns (fast), across the boundary +0.561 and +0.179 ns; shift +16.404 and +0.109 ns
   * - ``make delivered-clock``
     - pass at both corners
   * - ``make flat-parasitics``
     - 293 ports of partition 0 within 0.30% of the two extractions at both corners (``ring_update``)
   * - ``make view-correlation``
     - at most 0.015 ns optimistic (``bc_data[4]``, slow input setup); outputs within 0.005 ns
   * - ``make idle-power``
     - 8.5% of full load (12.7 of 148.8 mW); 880 of 21,412 flops (4.1%) on free-running branches
   * - ``make ir-split``
     - partition 0.025% of its 1.5% share, top 0.324% of its 1.0% (estimate), 0.349% together of 2.5%
   * - ``make cell-classes``
     - written for both levels

.. code-block:: text

   corner port    check    ports optimism_ns  worst
   slow   output  hold        77      0.005  sts_searching
   slow   output  setup       77     -0.000  ring_so
   slow   input   hold       209      0.000  ring_rst_n
   slow   input   setup      209      0.015  bc_data[4]
   fast   output  hold        77      0.004  sts_searching
   fast   output  setup       77     -0.001  ring_so
   fast   input   hold       209     -0.000  ring_shift
   fast   input   setup      209      0.012  bc_data[4]
   view-correlation: PASS

CI passed in a fresh clone of 33fa091 (1,189 s) and of c12bbcc (1,491 s)
with an empty HOME.

Run after the sign-off
----------------------

``make check-floorplan`` passed on this layout: 51.96% utilization, channels
30.2 and 30.0 um, 16 chains of 231 and 232 top flops and 4 of 1,096 to
1,099 partition flops. ``make hold-correlation`` gives the flow's largest
optimism below (ns). At the fast corner every class is within its margin but
the top's scan class, whose largest figure, +0.030 ns at
``u_strip_ingress.g_entry[1].entry_q[126]`` (SCD), lies on an endpoint with
3.742 ns of hold slack (99th percentile +0.007 ns).

.. code-block:: text

   level, mode, corner       scan     sram     port     rest
   partition func fast     +0.008   +0.008   +0.004   +0.019
   partition func slow     +0.026   +0.021   +0.015   +0.064
   partition shift fast    +0.008        -   +0.005   +0.022
   top func fast           +0.030   +0.021   +0.036   +0.044
   top func slow           +0.110   +0.072   +0.107   +0.141
   top shift fast          +0.030        -   +0.036   +0.044
   margin                    0.02     0.04     0.05     0.05

Not run
-------

``make test-timing-checks`` on this layout, the hand-off views, ``make
antenna-strict``, ``make extraction-correlation`` and ``signoff run
--release``. ``make equivalence`` runs in CI on the partition after global
placement.
