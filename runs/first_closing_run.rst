First closing run
=================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
17d782e with ``build/`` empty, and took 8,599 s (2 h 23 min) on this machine:
both levels from the RTL to GDS, the partition's whole sign-off with the
simulation checks beside it, the top's whole sign-off, then the timing
checks. Its layouts have the same DEF, byte for byte, as those that the same
scripts built incrementally before it. It ended ``signoff: 8599 s, failed``,
on one project check. runs/signoff.csv holds the figures that it recorded.
The closing run at commit 02d19a1 (closing_run.rst) replaced it.

Sign-off
--------

::

   SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures of the whole sign-off runs
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow, func
     - +0.715 ns
     - +0.133 ns
   * - hold slack, fast, func
     - +0.044 ns
     - +0.060 ns
   * - shift setup (slow) and hold (fast)
     - +9.823 and +0.118 ns
     - +1.470 and +0.076 ns
   * - DRC
     - 0, 862 rules (with the kit's extra rules)
     - 0, 590 rules (main rules; the command leaves the extra rules out above
       10,000 cells)
   * - LVS
     - clean
     - clean
   * - static IR drop
     - 0.021% (0.249 mV)
     - 0.236% (2.83 mV), partitions by Liberty
   * - die area (goal)
     - 1,070,931 um2 (at most 1,071,000)
     - 6,089,965 um2 (at most 6,090,000)
   * - placed cells, cell area
     - 17,980, 353,583 um2
     - 18,412, 379,516 um2
   * - lines and branches covered
     - 99.5% and 97.6%
     - 99.3% and 97.4%
   * - mutants caught, all and control
     - 90% and 75%
     - 90% and 80%
   * - gate simulation
     - 20 of 20
     - 20 of 20
   * - power on the workload, typical
     - 20.76 mW
     - 91.21 mW, 83.11 of it in the partitions and SRAMs by Liberty

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xprop``
     - pass on RTL, synthesis and layout netlists
   * - ``make record-latency``
     - pass: 8 cycles with one partition searching, 8 with all four; the
       closest search ends of the four were 25 cycles apart, so no two
       records met at the merger. The contended case was added after the
       closing run, and at commit 7bdb87e records of all four partitions
       meeting at the merger take 11 cycles, the bound of 8 plus one for each
       of three records ahead.
   * - ``make scan-shift``
     - pass: 16 chains of 1,078 to 1,082 flops, spread 0.4%
   * - ``make bist-netlist``
     - pass in 10,253 cycles; the planted stuck bit (partition 2 background
       window, address 77, bit 13) fails it
   * - ``make sram-slack``
     - pass: 1.110 ns at the partition, 1.035 ns at the top (at least 0.714)
   * - ``make flat-timing``
     - pass in every mode at both corners: func and bist +0.133 / +0.198 ns
       (slow setup / hold), +2.087 / +0.044 ns (fast); shift +16.605 /
       +0.378 ns and +18.467 / +0.121 ns
   * - ``make view-correlation``
     - **fail**: the slow view is 0.051 ns optimistic in input setup at
       ``bc_data[64]``, tolerance 0.05 ns; every other port within 0.044 ns
   * - ``make idle-power``
     - pass: 12.2% of full load (12.5 of 102.4 mW); 873 of 17,293 flops
       (5.0%) on free-running branches
   * - ``make ir-split``
     - pass: 0.021% + 0.236% = 0.257% of the 2.5%

::

   FAIL slow input setup: the view is 0.051 ns optimistic at bc_data[64]
   view-correlation: FAIL

The failing port's path runs from the top's retiming register through
0.18 pF of wire inside the partition and one delay cell to
``bc_data_q[64]``, with 5.0 ns of slack. The view is written from the flow's
extraction, flat timing reads sign-off's. The pin's net agrees within 1%
(0.180 and 0.182 pF, 578 and 579 ohm), but on that path the partition's clock
tree to the port register differs by 0.020 ns between the two extractions and
the delay cell by 0.022 ns. Before the closing run, with the flow's
extraction of the partition on both sides, the worst port read 0.014 ns. The
miss stands in signoff/pending. Flat timing, which judges the path, passes.

After the run, the partition's slow view was written again from sign-off's
own slow extraction of the same database, one corner a session as the flow
writes it, and compared with the closing run's flat tables: every compared
port then agrees within 0.023 ns (``out_data[37]``, output hold), and
``bc_data[67]`` is the worst input at 0.014 ns. So the remaining difference is
the two extractions', not the view writer's. Writing the views from
sign-off's extraction needs the partition's extraction by the sign-off
command ahead of the top's clock tree in ``make signoff``; that change was not
made, since a new clean run would not have ended within the session.

While the top's sign-off ran, a ``--release`` run of the partition was
started in the same build folder, and the timing checks, which take the
newest sign-off extraction, read its netlist and parasitics. They are
identical to the closing run's own (compared line by line, the date aside).

Release runs
------------

``signoff run --release`` on the closing run's layouts, in folders of their
own:

::

   SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS motion_search: 31 passed; not applicable: frozen, rebuilt, faults

Each release run's record check found the figures within 2% of those that the
closing run wrote to runs/signoff.csv. The top's first release run was
stopped a minute in, before it wrote its extraction, so that the closing
run's timing checks would not read a partly written file, and was started
again in a new folder after them.

Hand-off
--------

``make handoff`` on the closing run's build passed its freshness checks and
wrote 48 files with their SHA-256. Built first with the flow's netlists, the
flat-timed design's run script gave boundary figures up to 0.015 ns away
from ``make flat-timing``: the flow's netlist leaves out the antenna diodes
(216 in the partition, 1,198 at the top), which sign-off's export keeps.
With sign-off's netlists (commit 51053a5) the run script gives exactly the
figures of ``make flat-timing`` in every mode at both corners.

Surviving mutants
-----------------

The bench gained tests for the survivors of the earlier pass: counters and
their split after stalled pictures, records sent from the prediction unit's
stored copy, a power-on sequence that starts each reset released. They kill
three (the strip-wait counter's blocked-ready term, a low-half flag without
reset, the stored record's cost); each was shown by applying the mutation to
a copy of the RTL and by the sign-off command's own mutated netlist. Fifteen
remained; none was removed by a change of the design.

A later pass analysed all fifteen and strengthened two runs, which kill two
more. Each kill was first shown twice: the mutation applied to a copy of the
RTL (in the module, so in all four partitions) and run in the simulator, and
the closing run's mutated netlist of the top built with the new bench, as
the sign-off command builds it, and run with the mutant's number, which
mutates one partition. The unmutated RTL passes every run of both levels, and the
three changed runs pass on both synthesized netlists from random and all-ones
starts. ``signoff run --only lock,design,bench,coverage -j 4`` passes at
both levels with the new bench (lines and branches 99.5% and 97.6% in the
partition, 99.3% and 97.4% at the top). The top's mutants check, run again
alone with the new bench (``--only mutants -j 4``, 664 s), drew the same
mutants and caught 28 of 30 and 17 of 20 (93% and 85%, against 90% and 80%
in the table above): mutant 11 by +test=late_partition and 93 by
+test=vectors. Its survivors are 2, 5, 90, 99 and 101. The partition's,
run the same way (747 s), still catches 27 of 30 and 15 of 20 (90% and 75%),
with the same eight survivors.

+test=late_partition
   While the output is held with the last prediction words of a partition's
   first MB in its buffer in the top, and the partition searches its second
   MB, it has no word to send, so ``output_wait`` must stand still. Two ring
   reads inside that hold compare the counter. With top mutant 11
   ``output_wait`` of P1 grew from 9,183 to 15,030. The hold used to be set
   on the falling edge at which the receiver drives ``m_out_tready``, so one
   more beat could be taken after it, and is now set between the edges. The
   reads overlap the rest of the hold, so the run is 28 cycles longer
   (306,073).

+test=vectors
   A fourth picture moves every MB by (-3, -8). Its best vector takes window
   position 26 in the first pass of each MB, whose rows are loaded while the
   prediction of the MB before reads the window. With top mutant 93 the
   records of P0 carried costs of 447 and 415 instead of 0. The run takes
   25,600 cycles more (109,158), about 0.5 s more in the sign-off bench.

+test=workload
   The run now checks the specification's steady-state limit on the interval
   between two records of one row, 4,160 cycles at 32 columns and 8,320 at
   16. The RTL gives 8,214. A copy of the RTL that commits an MB only after
   the prediction before it has finished gives 8,416 and fails. This check
   adds no cycles and kills no survivor (see partition 21 below).

A third pass added two runs, one for each of the top's survivors in the test
and BIST logic, and kills both. Each kill was shown on a copy of the RTL in
the sign-off bench and in the simulator, and then by the sign-off command's
own mutants check. The unmutated RTL passes all twelve runs in both. The
top's check (``signoff run signoff/motion_search.toml --only
design,bench,coverage,mutants -j 4``, 9 min 18 s, mutants 557 s) drew the
same mutants as before. The partition's (9 min 23 s, mutants 563 s) catches
the same mutants as before, and its eight survivors are unchanged.

::

   PASS  mutants      2 of 2 items passed, 557 s
           note: survivor 5 (all): rtl/search_partition.sv:227: u_partition1.cmd_picture_q is never reset
           note: survivor 90 (control): rtl/compare_tree.sv:123: u_partition3.u_tree.valid1 is never reset
           note: survivor 101 (control): rtl/prediction_unit.sv:132: u_partition2.u_control.handover stuck at 1 ...
   2,all,caught,test=bist_fault,"rtl/march_bist.sv:149: 'element_next == READ_ZERO' stuck at 0 in
     'element_next == READ_ZERO || (paired_next && !second_next)', in the logic of u_partition3.u_bist.read_next"
   99,control,caught,test=test_mode_reset,"rtl/reset_sync.sv:21: ... test_mode stuck at 0 as the condition of
     'test_mode ? rst_n_in : released', in the logic of u_partition0.u_reset.rst_n_in"

.. list-table:: Third pass, before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - top mutants caught, all and control
     - 28 of 30 and 17 of 20 (93% and 85%)
     - 29 of 30 and 18 of 20 (97% and 90%)
   * - top survivors
     - 2, 5, 90, 99, 101
     - 5, 90, 101
   * - partition mutants caught, all and control
     - 27 of 30 and 15 of 20
     - 27 of 30 and 15 of 20
   * - lines and branches covered, top
     - 99.3% and 97.4%
     - 99.5% and 98.3%
   * - lines and branches covered, partition
     - 99.5% and 97.6%
     - 99.7% and 99.0%
   * - bench runs and their simulation time, top
     - 10 runs, 20.4 s
     - 12 runs, 21.2 s

+test=test_mode_reset
   Top mutant 99 sits in the test bypass of the top's own core reset
   synchronizer, whose output is the reset input of every partition (the
   net that the mutant's line names). The analysis below had placed it in
   partition 0's synchronizer. In test mode it delays the whole core by two
   cycles, which no comparison of the partitions can see. The run therefore
   counts the cycles from the release of ``core_rst_n`` to the rise of
   ``s_ref_tready`` after a reset in function and after one in test mode,
   which must be exactly the top synchronizer's two stages apart. The RTL
   gives 10 and 8, and a copy with the top's bypass stuck at 0 gives 10 and
   10. A ring read in test mode must then show four equal partition frames,
   which a copy with only partition 0's bypass stuck fails (idle
   ``00890089`` against ``008b008b``). The run holds ``scan_en`` low, which
   is capture, and capture is not specified. It rests only on the reset
   bypass and the symmetry of the partitions, as the test description,
   section "Scan", says. The run takes under 0.3 s of simulation.

+test=bist_fault
   The bench's model of the 256x32 macro keeps the kit's storage model and
   adds a coupling fault beside it, which only this run switches on: a
   falling write of bit 21 of word 37 sets bit 21 of word 162. March C- finds
   it only in its final read element, and all six 256x32 macros carry it.
   The RTL gives ``bist_fail`` 1 and exactly the six 256x32 result bits in
   the frames. A copy with ``read_next`` stuck low in the last element (top
   mutant 2) gives ``bist_fail`` 0 and no result bit. The sign-off bench
   still compiles the kit's storage model beside the project's model. The
   run takes under 0.4 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - top 11, output wait without a word
     - killed by +test=late_partition
   * - top 93, next-row position 26 loaded outside its word
     - killed by +test=vectors
   * - top 99, test bypass of the top's core reset synchronizer
     - killed by +test=test_mode_reset
   * - top 2, BIST read element
     - killed by +test=bist_fault
   * - partition 21, load engine never idle after the last row
     - every MB is committed from idle rather than back to back, 12 cycles
       later (8,226 cycles between records against 8,214). That is inside the
       specification's 8,320, so no check written from it can fail
   * - partition 107, load word that follows a row's last word
     - at 16 columns each row after the first is read as 8 words, of which
       words 4 to 7 reach no position. These still fit in the cycles that the
       broadcast leaves (the row-timing assertion held in every run of the
       mutated copy), so only prediction reads come later, and their timing is
       not specified
   * - partition 94, ``sts_searching`` in the last row
     - the top broadcasts at half rate for up to 15 more cycles at the end of
       a search with no next MB ready. Strips arrive a few cycles later, and
       no output or counter value that the specification fixes changes
   * - partition 91, row width taken without ``cmd_valid``
     - the top's retiming register changes the partition's ``cmd_`` inputs
       only together with ``cmd_valid``, so the same width is loaded
       (equivalent in the top's context, argued, not proven)
   * - partition 7, top 5, ``cmd_valid_q`` and ``cmd_picture_q`` without reset
     - ``cmd_valid_q`` runs on the free core clock and takes the top's low
       ``cmd_valid`` in the two edges for which the local reset synchronizer
       holds the reset. ``cmd_picture_q`` is read only when a row is
       activated, which needs a new ``cmd_valid`` (equivalent in the top's
       context, argued, not proven)
   * - top 90, tree stage valid without reset
     - shows only after a core reset in the one cycle after a pass end, which
       the bench cannot see from the ports. Three exploratory runs placed the
       reset in that cycle by a probe inside the design (not bench runs, since
       the bench may not reach inside), at the 1st, 9th and 20th pass end after
       a record of P3. The flag stayed set through the reset, and every record
       and prediction of the restarted picture was still right. Why the stale
       flag does no harm was not traced further
   * - partition 97, top 101, stored picture
     - the next row is activated only after the last prediction read of the
       row's last MB, which follows its record, so the picture field never
       changes while a record waits (argued, not proven)
   * - partition 104, capture acknowledge toggle
     - at the specified clock ratio the ring sees the acknowledge 14 core
       cycles or more after the copy, so the loaded snapshot is always fresh
       (argued, not proven)
   * - partition 13, counter high half
     - needs 2^27 strip-wait cycles, and the ring cannot preset a counter
