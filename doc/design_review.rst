Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time after its first corrections. Each review worked concrete cases
through the plan and kept only the faults it could demonstrate. Every fault
below was fixed in the plan or in the interface specification. The last
column names the run of the top-level testbench (``tb_motion_search`` with its
``+test=`` plusarg) or the project script that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - MB 0 finds (-12, -8). If slots 6 and 7 count as free at the end of its
       search, strip 6 overwrites slot 6 while the prediction still reads
       strip -2, and prediction rows 1 to 15 are wrong.
     - serious
     - A slot is released only after the last prediction read of the last MB
       that uses it. The prediction keeps its own copy of the vector.
     - ``+test=edges`` and ``+test=stalls`` (large negative ``dx`` at every
       MB, ``m_out_tready`` low during predictions), checked beat by beat
       against the model
   * - R2
     - The 300 um channel between the windows must hold about 1,970 scan flops
       and the columns, 86% full before the clock tree and repair.
     - serious
     - The background window moves to the inner edge of the partition, which
       gives a channel of about 500 um.
     - partition placement run, channel density from the placed layout,
       ``make check-floorplan``
   * - R3
     - 544 accumulator wires to the compare tree, with window data, addresses,
       costs and BIST data, need 90 to 130% of the Metal3 and Metal5 tracks at
       the channel's mouth.
     - serious
     - The vector costs and the tree stages 32 to 8 sit in the channel, and
       BIST data is one pattern bit fanned out inside it.
     - partition global route with no overflow at the mouth, congestion map in
       the run record
   * - R4
     - About 7,800 of 15,600 flops run on free clocks, so idle power is about
       30% of full load against 15%.
     - serious
     - Valid gates in the top, five root gates in each partition, and at most
       10% of flops on free-running branches as a budget.
     - ``make idle-power`` on the idle and load windows of
       ``+test=workload``, with the count of ungated flops
   * - R5
     - Two updates, then a core reset: flag and copy agree, nothing is loaded
       and both ``tready`` stay low for ever. A ring reset alone makes the flag
       fall and the core loads the defaults.
     - serious
     - After a core reset the core loads the held configuration whatever the
       flag says, from a sample that it uses only after four cycles without a
       flag change or after a ring reset seen falling. The ring reset level
       lets the core set its copy of the flag without loading.
     - ``+test=core_reset`` and ``+test=ring_reset`` in mid-picture, after an
       odd and an even number of updates, with an access in the first cycle
       after each reset. ``+test=core_reset`` also takes updates and ring
       resets in every cycle around the first load, and the ring unit bench
       tears the held configuration around it
   * - R6
     - A capture followed by a shift on the next edge loads the snapshot in
       mid-shift and destroys bits from upstream nodes. A core reset toggles
       the acknowledge and loads a frame without a capture.
     - serious
     - A node loads only while its own capture is pending, the ring protocol
       leaves four ring cycles between a capture and the first shift, the
       frame has a ``loaded`` bit, and a core reset leaves the snapshot alone.
     - ``+test=counters``, reading the counters right after a capture and
       across a core reset, against the model's counts
   * - R7
     - A ring master that shifts from the first edge after ``ring_rst_n``
       rises loses one or two bits in a reset synchronizer, and every field
       moves.
     - serious
     - ``ring_rst_n`` is released on a ring edge and timed as a ring port,
       with no synchronizer.
     - ``+test=ring_reset`` (shift and update in the first ring cycle after
       the reset), recovery and removal checks of the sign-off timing
   * - R8
     - Raising ``bist_en`` during row loads, or shifting scan data into a
       wrapper, accesses a macro next to an ``A_BIST_EN`` change, which the
       datasheet forbids.
     - minor
     - Enables low under ``test_mode``, a dead cycle on either side of
       ``A_BIST_EN``, and ``bist_en`` changed only in reset or idle.
     - ``make bist-netlist``, ``+test=bist``, and the wrapper's assertion
   * - R9
     - The hold budget assumed 0.85 ns on about 80 pins a macro, but
       ``A_DIN`` needs 1.05 ns at the slow corner and the BIST pins carry the
       same arcs.
     - minor
     - Hold per pin from the Liberty, BIST pins counted, two delay cells a
       pin, about 460 in a partition.
     - hold slack of the sign-off timing at both corners, ``make sram-slack``
   * - R10
     - An outline sized with plain flops (49 um2) reaches about 57%
       utilization once the flops become scan flops.
     - minor
     - The outline counts every flop at the scan flop's area (63.5 um2).
     - ``make check-floorplan``
   * - R11
     - The first MB of a band waits about 800 cycles for its strips and takes
       about 5,000 cycles against 4,608.
     - minor
     - The 4,608 cycles are a mean over whole bands, and the band-start
       interval is a figure of its own.
     - ``+test=workload`` (``mb_cycles``, ``columns``, band-start interval,
       and its sustained bands, ``sustained_mb_cycles_w2`` held to 4,608 and
       ``sustained_mb_cycles_w1`` to 4,980)
   * - R12
     - Four partitions ending their searches within a few cycles send
       prediction beats ahead of the last record, which leaves at cycle 9.
     - minor
     - The merger sends a waiting record ahead of any prediction beat.
     - ``make record-latency`` with all partitions active
   * - R13
     - The top's IR share of 1.0% can't be checked without source points for
       the chip's TopMetal2 feed.
     - minor
     - Source points on every TopMetal2 strap at the die's west and east
       edges.
     - the sign-off IR drop check of the top, with those source points
   * - S1
     - The last band of 720p (45 rows) holds only row 44, for P0. Strips of
       that band sent to P1 to P3 fill slots that no MB of theirs releases, so
       they have no slots at the next picture, which deadlocks.
     - serious
     - ``bc_valid`` is per partition and goes only to partitions with a row
       in the band, which alone give slot credits.
     - ``+test=late_partition``
   * - S2
     - A ring reset alone clears the update flag. If the flag change reaches
       the core before the reset level, the running core loads the defaults.
     - serious
     - The flag takes two more core stages than the reset level (4 and 2),
       and ``set_max_delay`` bounds the skew of the two paths.
     - ``+test=ring_reset`` and the crossing constraints
   * - S3
     - A core reset during a pending capture lets a node load in mid-shift, or
       mark an old snapshot as loaded.
     - serious
     - A shift or a core reset seen in the ring domain cancels the capture.
       The core reset level is asserted at once in the ring domain and
       released through two stages, against the acknowledge's three. A
       reset longer than a ring cycle leaves its acknowledge change to be
       absorbed while the level is low. After a shorter one, a capture on the
       third ring edge can load on that change, and the frame is fresh
       because the core answers within about 36 ns, inside the 50 ns ring
       period. After a reset the core takes its copy of the request from the
       synchronized request.
     - ``+test=counters``
   * - S4
     - After a core reset in mid-picture the input streams have no rule for
       finding the start of a picture again.
     - serious
     - Both ports discard beats until ``tuser``, the two streams start
       pictures in turn, and the DMA restarts both from the first beat of the
       same picture.
     - ``+test=core_reset``

   * - C1
     - The plan hung both SRAMs of the window pair and their capture flops on
       one leaf group, with every other SRAM clocked like the registers
       around it. The SRAM inputs need up to 1.11 ns of hold at the slow
       corner, so each timed input took two or three delay cells: 683 hold
       cells in a partition and 512 at the top in release 1.0.1.
     - cost
     - Each SRAM is clocked from the first tree level below the root of its
       gated branch, ahead of the registers that drive its inputs, and from
       the root where that level would be late. The pair takes one edge and
       its capture flops another, each within 0.08 ns, so the pair still
       captures in the same cycle, and the read path gains the advance.
       Setup into the SRAMs keeps over 4 ns, the buffers stay behind the
       clock gates, and one delay cell serves each input that still misses
       the hold margin.
     - the flow's check of both groups after the tree, ``make sram-slack``
       (read and write paths at both corners), ``make memory-clocks``, both
       levels' sign-off timing and ``make idle-power``

The budgets were recomputed during the review and are derived in the plan,
section "Derivations". The change of the clock plan in release 1.1 (C1) was
reviewed once against the requirements in the same way: the same-cycle
capture of the window pair, the 10% slack of every path to and from an SRAM
after BIST and scan, and idle power.

Release 1.2
-----------

The zero-vector bias of release 1.2 (plan, section "Search schedule",
"Zero-vector bias") was reviewed against the requirements and the plan as a
functional ECO on the routed partition. The cases were worked cycle by cycle
through the decision, the predictor of the next MB, resets, lambda updates,
back-pressure, both column counts, the record path, the test modes and the
timing of the added logic. The table keeps the faults found and, in short, the
cases that held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``lambda`` 4, best vector (3, 1) and C0 - B = 40. The record carries
       (0, 0) with ``zero_bias`` set, but the opening of the plan still
       predicts at the best vector and its section "Prediction" copies the
       best vector into the prediction unit, so a prediction built from them
       is read at (3, 1). Cycle 4 of the record path table does not show the decision.
     - minor
     - The opening and the section "Prediction" name the taken vector, and
       cycle 4 of the record path table names the decision before the
       hand-over.
     - ``+test=lambda``, whose zero-vector cases (the threshold, predictor
       and wrap pictures) check every prediction beat against the model
   * - E2
     - The band-start interval contains the last MB's prediction reads, 80,
       or 64 when ``dx`` is a multiple of 8. A band's last MB that takes
       (0, 0) in place of (3, 1) frees its slots 16 cycles sooner, so the
       first MB of the next band is up to 16 cycles shorter and the workload
       mean drops by up to 16 / ``W`` cycles. The mean of exactly 8,498
       cycles holds only where no band's last MB changes its vector. The
       4,249 cycles are that mean halved, not a run at 32 columns.
     - minor
     - The plan states that the decision adds no cycle to an MB in steady
       state, that the band-start interval can only shorten, by at most
       16 cycles, and that the workload mean is at most 8,498 cycles at
       16 columns (4,249 scaled to 32).
     - ``+test=workload``, which takes no bias on its picture
       (``zero_bias_mbs`` 0) and keeps 8,498 cycles an MB and a band-start
       interval of 900. A band start shortened by a taken (0, 0) is not
       measured
   * - E3
     - The plan names the zero vector as dy index 8 and candidate 16 where C0
       is taken, but tests and selects (0, 0) without giving the coding of a
       vector in the tree's final register. If that register holds indexes,
       a constant zero takes (-16, -8), so the record carries (-16, -8) and
       the prediction reads window row ``i`` from pixel 0.
     - minor
     - The plan gives the coding of the vector in the final register, the
       hand-over and the predictor registers, and the value of (0, 0) in it.
     - ``+test=lambda``, its cases with (bx, by) = (0, 0) and with ``lambda``
       15, C0 = 100, B = 90
   * - E4
     - The plan adds 18 flops without a reset or a scan chain. Off the
       chains, C0, the bias bit and the 18-bit compare are neither set nor
       observed in scan test. Stitched into one segment, four chains grow by
       17 or 18 flops, and the chain map of the test note no longer holds.
     - minor
     - The 18 flops are scan flops on the partition's core reset, stitched
       into existing segments on their own clock branch. The growth is at
       most about 2% of a chain whose partition segment holds about 850
       flops, so the 10% balance holds, and the test note gives the new
       lengths.
     - ``make scan-shift`` and ``make bist-netlist`` on the ECO'd netlists
       (``make checks-eco``), and the core resets of ``+test=lambda``, one of
       which falls in the decision cycle
   * - E5
     - MB ``x`` takes (0, 0) in place of (3, 1). The predictor loads (0, 0) at
       the end of cycle 4 and the next MB's vector cost first reads it in
       cycle 5. At the last MB of a row the next row is assigned only with
       the first strip of the next band, after all eight slots are free, so
       its predictor of (0, 0) follows that load by hundreds of cycles.
     - none
     - The plan holds. No cycle is added to the record path or the MB.
     - ``+test=lambda``, its predictor picture, in which a taken (0, 0)
       changes the next MB's predictor and best vector, and its first MBs
       of a row
   * - E6
     - A core reset asserted in cycle 4 clears the final register, C0, the
       predictor and the output register before the edge that would load
       them, so no record leaves. A ring update of ``lambda`` in mid-picture
       changes only the held configuration, because ``lambda`` is sampled at
       the first beat of a picture and sent with each row assignment.
     - none
     - The plan holds, with E4's reset on the new flops.
     - ``+test=lambda``, its core resets swept over the ten cycles before a
       record and its ring update of ``lambda`` in mid-picture
   * - E7
     - ``m_out_tready`` low across a taken (0, 0). The waiting record keeps
       cost, vector and bias bit in the prediction unit's 27 bits. When that
       unit is still busy with the MB before, the MB after the waiting one
       cannot start, because its last two strips go into slots that the busy prediction
       holds, so B, C0 and ``lambda`` hold until the hand-over.
     - none
     - The plan holds. Without contention the record keeps its 8 cycles.
     - ``+test=lambda``, its hold of ``m_out_tready`` across a taken (0, 0),
       and ``make record-latency`` on the patched RTL with a picture whose
       MBs take the bias
   * - E8
     - B + 16 * ``lambda`` is at most 131,071 + 240 = 131,311, within 18 bits.
       At ``lambda`` 0, C0 is never below B. With C0 = B and (bx, by) earlier
       in scan order, ``lambda`` 1 or more takes (0, 0) at the same cost.
       ``lambda`` 15, C0 = 100, B = 90 gives 100 < 330 and takes (0, 0).
       C0 is taken at ``dx`` = 0 at both column counts (column 16 at 32
       columns, column 0 of the upper pass at 16).
     - none
     - The rule and its widths hold.
     - ``+test=lambda``, its cases at ``lambda`` 0 on noise, C0 - B at
       16 * ``lambda`` - 1 and 16 * ``lambda``, C0 = B with (bx, by) earlier
       in scan order, and ``lambda`` 15 with C0 = 100, B = 90. The capture at
       32 columns is not run, since the design is built at 16 columns
   * - E9
     - A synthesis of the decision alone at the slow corner, unplaced, is
       19 cells deep and arrives 3.14 ns after the clock against 6.74 ns
       required. The 3.6 ns left must carry release 1.1's select into the
       output register and the ECO's wires, among them C0's run from the
       channel. In BIST no MB is searched, and under ``test_mode`` the
       decision is plain logic between scan flops.
     - none
     - The margin is enough as an estimate, and the partition's sign-off
       times the path.
     - setup and hold of the partition ECO configuration's sign-off at both
       corners

Release 2.0
-----------

The 32-column grade of release 2.0 (plan, section "Derivations", "Search
columns") was reviewed against the requirements, the released design and
its RTL with release 1.2's patches merged, in one pass over ordinary
operation, limits and mode changes, and the budgets. Release 1.2's bench was
run on the merged RTL at 32 columns before it was locked again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The grade was held to 4,249 cycles an MB, release 1.2's 8,498
       halved. Only the steady state halves, to 4,134. The workload picture
       is 4 MBs wide and 8 rows tall, and for partition 0's 8 MBs the first
       band's load, a band start and the drain add about 2,250 cycles that
       do not halve, so the bench measures 4,415, 4% under 4,608. The 720p
       figure also counted 900 MBs for partition 0, where 12 rows of 80
       give 960.
     - serious
     - The workload's own figure at 32 columns is held to 4,608, with no
       scaling. 720p30 is derived from the measured steady state and band
       start, 3.98 M of the 4.67 M cycles of a picture.
     - ``+test=workload`` at 32 columns, ``bench_mb_cycles`` (4,387) with
       ``bench_columns`` 32 against the sign-off goal of 4,608
   * - R21
     - Six cycles were counted from search end to record, leaving two. The
       RTL has eight, because the result register and the merger's buffer
       entry were left out. A register added for 32 columns, such as a
       fourth tree level or a retimed zero-vector decision, would deliver
       the record in cycle 9.
     - serious
     - The plan lists all eight stages. No register may be added between
       the last accumulate and ``m_out_``. A timing fault on that path is
       fixed in its logic or its placement, and the latency is measured at
       32 columns before the first placement is judged.
     - ``make record-latency`` at 32 columns, 8 cycles with one partition
       and with four searching
   * - R22
     - On the merged RTL at 32 columns two runs of release 1.2's bench fail
       although the design is right. In ``+test=lambda`` the ring update of
       ``lambda`` arrives after row 1's first record. In
       ``+test=late_partition`` the two ring reads take longer than the next
       search, so ``output_wait`` grows as specified. A bench locked in that
       state would carry two permanent failures.
     - serious
     - Both scenarios are rewritten so that their premise holds at any
       accepted ``COLUMNS``. The ring steps wait for events seen at the
       ports, and the held output waits a quarter of a search, taken from
       the model's search time. No expectation and no other run changes.
     - ``+test=lambda`` and ``+test=late_partition`` at 32 columns, and at
       16 columns on release 1.2's function in a copy
   * - R23
     - The pixel channel was taken to run the partition's whole length of
       about 1,380 um. It lies between the window pair and is only as long
       as the 784 um macros, yet it holds 47 row-register positions and 32
       columns, so its density before the clock tree was expected near 55%.
     - minor
     - The channel is sized as 784 um long and about 670 um tall between
       the windows of the 926 um tall partition. Its density and the SRAM
       path slack are read from the layout.
     - first placement of the partition, channel density 45.7% before the
       clock tree, every SRAM output within 26 um of its capture flop.
       SRAM path slack by ``make sram-slack`` at the first full run:
       1.499 ns in the partition and 1.335 ns at the top, against 0.714 ns.
   * - R24
     - Spare cells could be taken for cells that serve no function, against
       the rule that every cell serves it, and the measured size could
       silently replace the requirements' cell estimate.
     - minor
     - Spares are about 1% of the cells, form a class of their own and are
       never counted among the function's cells. The estimate of about
       76,000 cells stays in the README's targets table beside the measured
       size and its cause.
     - ``make cell-classes`` at both levels (the class "spare cells, not of
       the function" and the line "cells of the function"), and the
       README's targets table

The mends of release 2.0's faults at the ports and crossings (the ingress
handshake with ``bist_en``, the BIST stop and start, the first configuration
load after a core reset and the band start) were reviewed against the
requirements and the plan alone, with cases worked cycle by cycle through
each changed section. Cases that held include the band-start arithmetic
(698 port cycles, about 820 in all), the strip buffer's fill with three
strips held and one port shared, the prediction queue under every stall,
a stop by ``bist_en`` in every phase of a March element, the select and the
gap, and single updates and ring resets around the first load.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R25
     - An output stall holds MB ``x``'s prediction reads while MB ``x+1`` is
       searched, and the plan said nothing to stop that search's result from
       meeting the unfinished prediction.
     - minor
     - The design hands a result to the prediction unit only once the unit
       is idle and commits a further MB only while no result waits or the
       unit is idle. The plan, section "Prediction", now states it.
     - ``+test=stalls``
   * - R26
     - The plan gave the partitions of a band as starting 16 cycles apart,
       but each row of the last strip shares the port with its ingress
       write, so 16 strip rows take 32 cycles there.
     - minor
     - The plan gives 16 strip rows, 32 cycles where the port is shared.
       The band-start figures do not change.
     - ``+test=workload`` (sustained bands)
   * - R27
     - The strip broadcast rule said rows are otherwise sent one a cycle,
       which a bench from the specification would hold against the cycles
       that carry ingress writes. The strip buffer's word rule left open
       whether ``n`` counts within a band and when a strip's words are free.
     - minor
     - The rule now says at most one a cycle. ``n`` counts from the core
       reset across bands, and a strip's words are free once its last row
       has been broadcast.
     - ``+test=workload``, ``+test=stalls``
   * - R28
     - The interface specification gave no outcome for an edge of
       ``bist_start`` during a run, a stop by ``bist_en``, an edge in the
       first cycles after a core reset, or a core reset during a run, and no
       gap between ``bist_en`` and ``bist_start``.
     - minor
     - The test note, section "BIST control pins", gives each of them (a
       stop ends the run, an edge counts only once ``bist_start`` was seen
       low after reset, at least 8 cycles after ``bist_en``, and a core reset
       abandons the run with the macros' contents undefined), and the
       interface specification points to it.
     - ``+test=bist`` (stops), ``+test=bist_fault`` (second edges)
   * - R29
     - Read as "taken again on the next edge and waits again", the first
       load could retake after the last edge of the wait and reach 16
       cycles, and two updates on successive ring edges could retake twice.
     - minor
     - The plan names the stages compared, takes the new sample on the edge
       that ends the cycle in which the flag moved, and counts the bound:
       updates reach the synchronized flag at least five edges apart, so a
       second update falls after the restarted wait and is loaded by the
       flag path, and ``s_ref_tready`` rises within 15 edges.
     - ring unit bench (torn held configuration), ``+test=core_reset``
       (updates and ring resets at every edge from 2 before to 15 after the
       release). A copy of that run with two updates on successive ring
       edges also gave 15, and is not part of the bench
   * - R30
     - The ring reset level's paths into the core were taken as bounded by
       one core period, but ``ring_rst_n`` has a 25 ns input budget, so that
       bound could not hold from the pin.
     - minor
     - The constraints bound every path from ``ring_rst_n`` into the core by
       its input budget plus one core period, so the level and the flag
       change that a ring reset causes each take at most one core period
       inside the block, from the same pin event. The plan, section "Ring
       reset", now says so.
     - both levels' sign-off timing (``exceptions``, ``slack``)
