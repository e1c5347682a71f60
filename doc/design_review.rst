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
     - After a core reset the core loads the held configuration
       unconditionally. The ring reset level lets the core set its copy of
       the flag without loading.
     - ``+test=core_reset`` and ``+test=ring_reset`` in mid-picture, after an
       odd and an even number of updates, with an access in the first cycle
       after each reset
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
     - ``+test=workload`` (``mb_cycles``, ``columns``, band-start interval)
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
       released one stage after an acknowledge has crossed. After a reset the
       core takes its copy of the request from the synchronized request.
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
