Motion search subsystem
=======================

The motion search subsystem finds one integer vector for every 16x16
macroblock (MB) of a picture and returns the prediction at that vector. It
searches on differences from a long-term background picture. The co-located
background is subtracted from the current block as it enters, and the
background is subtracted from the reference at every candidate displacement,
inside the partition that searches it. A candidate costs its SAD plus a vector
cost, and the prediction adds the background back at the vector that the MB
takes (the best vector, or from release 1.2 the zero vector where the bias
takes it). The
result is defined in the interface specification, section "Search result".
That specification also gives the ports, the streams, the ring frame and the
partition interface, which are not repeated here.

The design has two levels. The top, ``motion_search``, contains the stream
ingress and the differencing, the strip buffers and their broadcast, the block
stagings, the row scheduler, the output merger and the ring and test logic
outside the partitions. It instantiates the hardened partition
``search_partition`` four times, as P0 to P3. MB rows are searched in bands of
four, and partition ``p`` searches row ``4m+p`` of band ``m``, so the four rows
of a band are searched side by side.

Reference strips enter on ``s_ref_`` one row a beat. The top writes them into
its strip buffer pair and broadcasts them to the partitions of the band, which
keep them in their window pair. Current blocks enter on ``s_cur_``, lose their
background at ingress and wait in the block staging of their partition until
they are transferred to its current-difference store. A partition searches an
MB, then sends a record word and 32 prediction words through the top to the
merger, which puts them on ``m_out_``. Configuration and event counts travel
on the register ring.

The sizing parameter ``COLUMNS`` is the number of search columns in a
partition. It must divide 32, so it is 16 or 32. It is 32 from release 2.0,
the grade at which 720p is searched at 30 pictures a second. Releases 1.0 to
1.2 were built at 16 (section "Derivations", "Search columns").

Search schedule
---------------

Passes
   A partition searches an MB in passes. At 32 columns a pass covers one
   vertical offset ``dy`` and all 32 horizontal offsets at once, and the 16
   passes run from ``dy = -8`` to ``7``. At 16 columns each ``dy`` takes two
   passes, ``dx = -16`` to ``-1`` and then ``0`` to ``15``. A pass takes one
   current pixel a cycle in raster order, so it lasts 256 cycles, and an MB
   takes 4,096 cycles at 32 columns and 8,192 at 16.

Rows
   Current row ``i`` of a pass is compared with window row ``i+8+dy``. That row
   is loaded as six words of the window pair (48 pixels) into a next-row
   register while the row before it is searched. At the end of the cycle of
   pixel 15 the next-row register is copied into a 48-entry shift register, so
   rows and passes follow each other without a gap. The shift register moves
   by one pixel a cycle, and column ``k`` reads its position ``k``, which holds
   window pixel ``j+k`` while current pixel ``j`` is broadcast. Window pixel 0
   is pixel 0 of strip ``2x-2``, so column ``k`` tests ``dx = k-16``.

.. list-table:: One row of a pass (32 columns)
   :header-rows: 1

   * - cycle of the pass
     - action
   * - ``16i+j``, ``j`` from 0 to 15
     - current pixel ``(i, j)`` is broadcast and every column accumulates
   * - within the 16 cycles before ``16i``
     - six row loads of window row ``i+8+dy`` fill the next-row register
   * - ``16i``
     - the shift register holds window row ``i+8+dy``, copied from the
       next-row register at the end of cycle ``16i-1``
   * - every other cycle
     - one current-difference word (two pixels) is read

Columns
   Column ``k`` forms ``|cur - ref|`` of the two 9-bit differences in one stage
   and adds it into its 17-bit accumulator in the next. The first term of a
   pass is added to the column's vector cost instead of to zero, so at the end
   of the pass the accumulator holds SAD plus cost. The cost is
   ``min(511, lambda * (|dx - px| + |dy - py|))``, where ``(px, py)`` is the
   vector taken by the MB to the left in the same row, ``(0, 0)`` at
   ``x = 0``, and ``lambda`` is the 4-bit setting. It depends on ``dy``, so
   each column forms it again before every pass.

Best vector
   A compare tree of three pipelined stages (32 to 8, 8 to 2, 2 to 1) finds the
   smallest accumulator of a pass, and its last stage compares that with the
   running best of the MB. The running best is replaced only by a strictly
   smaller cost, and within a tree stage the lower ``dx`` wins a tie. Ties
   therefore go to the first candidate in scan order. The first tree stage
   takes the accumulators in the cycle after the last accumulate, in which the
   accumulators already take the first term of the next pass.

Zero-vector bias
   From release 1.2 an MB takes ``(0, 0)`` in place of its best vector
   ``(bx, by)`` when ``C0 < B + 16 * lambda`` (interface specification,
   section "Search result"). ``C0`` is the accumulator of candidate
   ``(0, 0)``, which a 17-bit register beside the tree's first stage takes
   when that candidate's pass ends: dy index 8, column 0 of the upper half
   of the row at 16 columns, and candidate 16 of the row at 32 columns.
   After the MB's last pass the tree's final register holds ``B`` and
   ``(bx, by)``, and ``result_valid`` is high for one cycle, cycle 4 of the
   record path (section "Derivations", "Search end to record"). The decision
   is combinational in that cycle. It forms ``B + 16 * lambda`` in 18 bits,
   so that the sum cannot wrap, compares it with ``C0``, tests that
   ``(bx, by)`` is not ``(0, 0)``, and selects the 27 bits of cost, vector
   and bias bit. The final register holds ``dx`` and ``dy`` in two's
   complement, as the record does, so ``(0, 0)`` is zero in both fields.

   The taken vector feeds the hand-over to the prediction unit, the record
   offered to the output port and the predictor registers. The predictor
   registers therefore load at the end of the ``result_valid`` cycle from
   the taken vector, where they loaded one cycle earlier from the tree's
   chosen vector before release 1.2. The next MB's vector cost starts in
   the ``result_valid`` cycle and first reads the predictor in the cycle
   after it, so it sees the taken vector and no cycle is added. Search end
   to record stays at most 8 cycles, and an MB in steady state keeps its
   cycles. A taken (0, 0) can shorten only the prediction reads of a band's
   last MB (64 in place of 80 when ``dx`` is no multiple of 8), so the
   band-start interval after it can only shorten, by at most 16 cycles.
   The workload run takes no bias on its random picture. The path from
   the tree's final register through the sum, the compare and the select
   into the prediction unit's registers and the predictor registers is
   timed as a single-cycle path by the partition's sign-off.

   The new logic is 18 flip-flops (17 for ``C0`` in the compare tree and 1
   for the bias bit in the prediction unit) and the decision's gates.
   Release 1.2 brought it as a functional ECO on release 1.1's routed
   partition. From release 2.0 it is part of the RTL and is synthesized and
   placed with the rest of the partition.

Cycle budget
   At 32 columns an MB takes 4,096 accumulate cycles and at most 64 cycles of
   setup and drain, which cover the tree cycles that give the next MB its left
   neighbour's vector, the next vector costs and the first row loads. An MB
   therefore takes at most 4,160 cycles in steady state. The figure held to
   the requirement of 4,608 cycles is the mean over a sustained workload of
   whole bands, band starts included.

Band start
   The first MB of a band also waits for its six strips, ``-2`` to ``3``. Strip
   ``-2`` must go to slot 6 whatever slot the band before ended on, so the
   first strip of a band is broadcast only when every partition of the new
   band has all eight of its slots free, that is after the prediction of the
   last MB of the band before. The top prefetches the first three strips of
   the band and the first 16 rows of the fourth into its strip buffer while
   the band before ends, and broadcasts them at one row a cycle because no
   partition is searching. The last three strips share the single port of
   the strip buffer with their own ingress. Each partition completes its
   strips 16 strip rows after the one before, so the partitions of a band
   start 16 strip rows apart (32 cycles where each row of the last strip
   shares the port with its ingress write), and the last of them sets the
   next band start. The
   band start takes about 820 cycles after the search end of the last MB of
   the band before, so the first MB of a band takes about 4,980 cycles. The
   workload run measures this interval and the mean over whole bands as
   figures of their own.

Windows
-------

Each window SRAM holds 256 words of 8 pixels, arranged as 8 slots of 32 rows
at address ``slot * 32 + row``. Slot ``s mod 8`` holds strip ``s`` of the band
(strip ``-2`` in slot 6). Window row ``w`` of partition ``p`` is strip row
``16p+w``, which is picture row ``64m+16p-8+w``. Rows 0 to 30 are written and
row 31 is never used. The reference and background windows have the same
layout and are always accessed at one address.

MB ``x`` uses strips ``2x-2`` to ``2x+3``, six slots. While it is searched,
the other two slots receive strips ``2x+4`` and ``2x+5`` for MB ``x+1``, in the
slots that the prediction of MB ``x-1`` released, so window loading is double
buffered at strip granularity. A slot is released only after the last
prediction read of the last MB that uses it. Within a band, strips are written
and released in strip order, so a count of free slots is enough to know that
slot ``s mod 8`` is free. At a band boundary the order restarts at strip
``-2``, which is why the first strip of a band waits for all eight slots.

Each window port serves, in a cycle, a strip write first, then a row load,
then a prediction read. After a strip row that a searching partition takes,
the top sends no row in the next cycle, and otherwise it sends one row a
cycle. In any 16 cycles of a search at least 8 are then left for the 6 row
loads, so the columns never wait for a row and a partition never stalls the
broadcast.

Current-difference store
------------------------

The current-difference SRAM holds two buffers of 128 words, buffer ``b`` at
addresses ``128b`` to ``128b+127``. Word ``w`` of a block holds pixels ``2w``
and ``2w+1`` in raster order (row ``w/8``), each a 9-bit signed difference in a
16-bit lane. MBs of a row use the buffers in turn, so the block of the next MB
arrives while the current one is searched. A buffer is released after the last
read of its MB's last pass.

A pass reads one word every other cycle, and a block transfer writes at most
one word every other cycle. The search read takes the port first. A block word
that meets a read is held in a register and written in the next cycle, which
never has a read, so one register is enough.

Prediction
----------

After the last pass the taken vector (from release 1.2 the zero vector where
the bias takes it, else the best vector) is copied into a register of the
prediction unit, because the next MB's first pass rewrites the running best.
For prediction row ``i`` the partition reads both windows at the vector
(window row ``i+8+dy``, window pixels ``16+dx`` to ``31+dx``, three words, or
two when ``dx`` is a multiple of 8) and at the co-located position (window row
``i+8``, window pixels 16 to 31, two words). The reference minus background at
the vector plus the co-located background, clipped to 0 to 255, gives the
prediction row. The partition sends the record word first and then each row as
two words, pixels 0 to 7 before 8 to 15.

Prediction reads have the lowest priority on the window port, and those of MB
``x`` run while MB ``x+1`` is searched. In the worst case only 2 cycles in 16
are left for them, and the 80 reads of an MB still end within 640 cycles.

The reads of a prediction row start only when every word in the output
port's two-word queue or still being read has an output credit. At most the
row's own two words can then wait in the queue, which needs no room check
when they arrive, and rows follow each other without a gap while credits
last. With the window port free after the last MB of a band, the 16 rows
take about 100 cycles, paced by the four output credits.

A long stall of ``m_out_tready`` holds the reads of MB ``x`` while MB ``x+1``
is searched, and that search can end first. Its result is handed to the
prediction unit only once the unit is idle, and a further MB is committed
only while no result waits or the unit is idle, so a record never overtakes
the rows of the MB before it.

Event counters
--------------

Each partition counts its own events in counters placed next to the logic
that raises them, and reports them through its own ring node. Only a snapshot
request and the serial frame cross the partition boundary, instead of one
wire for each event. The same choice is made in the Pentium 4, whose event
detectors share counter blocks placed close to them across the chip [Sprunt,
section "Event detectors and counters"], and in the UA6 second-level trigger,
where each readout module checks its own crate and the modules pass their data
along a daisy chain whose end is joined back to the monitoring computer at its
start [Pagès, sections 7.1.6 "L'électronique : PCA et NSE" and 8.2.2 "Les
réseaux"]. The counters and
their events are listed in the interface specification, section "Event
counters".

Memories
--------

.. list-table:: Memory instances
   :header-rows: 1

   * - memory
     - macro
     - instances
     - contents and address
     - port use
     - port order
   * - reference window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4, one a partition
     - 8 slots of 32 rows, 8 reference pixels a word, ``slot * 32 + row``
     - strip writes, row loads, prediction reads
     - strip write, row load, prediction read
   * - background window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4, one a partition
     - as the reference window, background pixels
     - in lockstep with the reference window
     - as the reference window
   * - current difference
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4, one a partition
     - 2 buffers of 128 words, two differences a word, ``128b + w``
     - block writes, one search read every other cycle
     - search read, then block write
   * - reference strip buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1, top
     - strips of 80 rows in turn around all 256 words, strip ``n`` (counted
       from the core reset, across bands) from word ``80n mod 256``. A strip's
       words are free once its last row has been broadcast. With three whole
       strips held, the next takes only the 16 words above them
     - ingress writes, broadcast reads
     - broadcast read, ingress write
   * - background strip buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1, top
     - as the reference strip buffer, background pixels
     - in lockstep with the reference strip buffer
     - as the reference strip buffer
   * - block staging 0
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1, top
     - one block of P0 and one of P1, ``128(p mod 2) + w``
     - ingress writes (four words a beat), transfer reads
     - transfer read, ingress write
   * - block staging 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1, top
     - one block of P2 and one of P3, ``128(p mod 2) + w``
     - ingress writes (four words a beat), transfer reads
     - transfer read, ingress write

Note that a current beat carries eight differences, which fill four staging
words, so ``s_cur_`` takes at most one beat in four cycles. That is far more
than the four blocks of 32 beats that a band needs for each MB column.

Every macro sits behind a wrapper module. The wrapper registers the address,
the controls and the write data in flops placed at the macro pins and captures
``A_DOUT`` in flops at the pins, with no logic on those paths but hold delay
cells. The pins are tied or driven as follows:

* ``A_BM`` and ``A_BIST_BM`` are tied high, because every write is a whole
  word, and ``A_DLY`` is tied high.
* ``A_BIST_CLK`` takes the same clock net as ``A_CLK``.
* ``A_BIST_DIN`` is driven from one pattern bit, fanned out after one shared
  hold delay.
* ``A_MEN`` and ``A_BIST_MEN`` are held low while ``test_mode`` is set, so scan
  shift never accesses a macro.
* The datasheet forbids any access in the cycle before and the cycle after
  ``A_BIST_EN`` changes. The BIST controller drives ``A_BIST_EN`` from its own
  flop and keeps both enables low for one cycle on either side, and the
  wrapper asserts this rule.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - modes
     - source
   * - ``core_clk``
     - 7.14 ns (140 MHz)
     - func, bist
     - ``core_clk`` port
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - func, bist
     - ``ring_clk`` port
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - shift
     - both clock ports, driven in phase by the tester

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - held by case analysis
     - use
   * - func
     - ``scan_en`` 0, ``test_mode`` 0; ``bist_en`` timed up to its registers
     - search
   * - bist
     - ``scan_en`` 0, ``test_mode`` 0, ``bist_en`` 1
     - March C- through the BIST ports at 140 MHz
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1
     - scan shift, macros disabled, clock gates open, resets from the pins

Resets
   Each reset is asserted asynchronously and released synchronously in its
   own domain. The top synchronizes ``core_rst_n`` in two stages, and each
   partition retimes the released reset in two local stages of its own
   synchronizer, so the partitions leave reset two core cycles after the top's
   own logic. The ring master
   releases ``ring_rst_n`` on a ring clock edge, so it is timed as a ring port
   (recovery and removal against ``ring_clk``) and passes through no
   synchronizer. A synchronizer there could lose the first one or two edges
   after the release, which the ring protocol takes. Under ``test_mode`` every
   reset comes straight from its pin.

Crossings
   The two domains exchange held data qualified by toggle flags. The receiver
   keeps a copy of the last flag value it acted on and acts when the
   synchronized flag differs from its copy, so no pulse can be lost. A reset of
   either domain breaks the agreement between a flag and its copy, and the
   rules below restore it without a false action. Every crossing is bounded
   with ``set_max_delay`` of one core period and has no hold check.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - stages
     - the receiver
   * - held configuration
     - ring
     - core
     - held data
     - loads it when the update flag has crossed, or after a core reset once
       the flag has been steady for four cycles after the sample
   * - update flag
     - ring
     - core
     - 4
     - loads the held configuration when the flag differs from its copy
   * - ring reset level
     - ring
     - core
     - 2, asserted at once, and 2 more to time its fall
     - while it is asserted, sets its copy of the update flag without loading
   * - capture request flag
     - ring
     - core
     - 2
     - copies counters and BIST results into the snapshot and toggles the
       acknowledge
   * - snapshot
     - core
     - ring
     - held data
     - loads it into the frame when the acknowledge has crossed
   * - acknowledge flag
     - core
     - ring
     - 3
     - loads the frame while a capture of its own is pending
   * - core reset level
     - core
     - ring
     - 2 for the release, asserted at once
     - cancels a pending capture while it is asserted

Core reset
   After a core reset the core loads the held configuration whatever the
   update flag says, and takes its copy of the flag from the synchronized
   value. An update taken while the core was in reset is therefore not lost.
   With a copy that merely reset to zero, two updates followed by a core reset
   would leave flag and copy equal, nothing would be loaded and both input
   ports would stay closed.

   The held configuration is sampled once the flag's synchronizer and its
   first delay stage have refilled, three cycles after the core's own reset
   ends. An update that meets the sample changes the flag in the same ring
   edge, and both reach the core within one core period, so the synchronized
   flag shows the change within four core edges of the sample. The wait
   compares the flag's second synchronizer stage with its first delay stage,
   and the sample is used on the fourth edge after it when they have agreed
   in every cycle since. A cycle in which they differ takes a new sample on
   the edge that ends it, and the four edges start again from there. That
   sample is as late as a load of the flag path, so it has not met the
   update. No picture therefore takes its settings from a sample that can
   have met an update. The flag path's own compare (its second delay stage
   against the copy) loads only once the configuration is valid.

   A ring reset changes the held configuration without a flag change when
   the flag is already low. Its level is therefore synchronized a second
   time, by two stages that a core reset clears, so the copy rises two edges
   after the core's reset ends while the ring runs. A fall of that copy (the
   assertion) seen during the wait takes a sample on the edge that ends the
   cycle and uses it at once, because the ring reset holds the defaults for
   at least two ring cycles. A ring reset asserted before the copy has risen
   is at least two core edges old at the first sample, which has then
   settled. Flag changes are ignored while
   the level that is asserted at once is low, because it falls ahead of the
   flag change of its own reset (see "Ring reset" below).

   From the rise of ``core_rst_n``, the top's reset synchronizer, the refill,
   the wait and the input port's ready register bring ``s_ref_tready`` up on
   the 11th core edge (the 9th in test mode, which bypasses the reset
   synchronizer). Updates on successive ring edges reach the synchronized
   flag at least five core edges apart, even when a first stage takes a
   change one edge late, so a second update arrives after the wait that the
   first one restarted has ended, and the flag path then loads it. A change
   seen in the last cycle of the wait therefore costs at most four edges,
   and a ring reset ends the wait at once, so ``s_ref_tready`` rises within
   15 core edges, inside the 16 of the interface specification.

   In the same way the core takes its copy of
   the capture request from the synchronized request, so a request toggled
   before or during the reset does not start a snapshot. After the reset both
   input ports discard beats until one with ``tuser`` set, as the interface
   specification, section "Resets", describes.

Ring reset
   A ring reset clears the update flag, and a core that saw the flag change
   would load the default configuration. The ring reset level therefore
   reaches the core, and while it is asserted the core sets its copy of the
   flag without loading. The level must be seen no later than the flag
   change that the reset causes. Both come from ``ring_rst_n``, and every
   path from that pin into the core is bounded by its input budget plus one
   core period, so each takes at most one core period inside the block and
   their arrivals at the first stages are less than one core period apart. A
   first stage can take a change one edge late, so the two changes can be
   taken up to two core edges apart, and the flag's two extra stages cover
   that. When both are seen in the same cycle the level wins. A ring reset
   that clears a set request flag makes the core take one more snapshot
   during the reset, after which its acknowledge is zero and agrees with the
   node's reset copy. This is one reason why a ring reset lasts at least two
   ring cycles. The level is released about 20 ns after ``ring_rst_n``
   rises, well before an update on the next ring edge can cross, so an
   update in the first ring cycle after the reset is not lost.

Capture
   A capture toggles the node's request flag. The core sees it within three
   core cycles, copies its counters and BIST results into the snapshot and
   toggles the acknowledge, about 36 ns after the capture edge and so before
   the next ring edge. With three stages the node loads its frame on the
   fourth ring edge after the capture edge at the latest, and sets its
   ``loaded`` bit. A ``ring_shift`` edge while the capture is pending cancels
   it, so a late acknowledge can never load a frame in mid-shift.

Core reset during a capture
   A core reset clears the acknowledge flag, which can then change without a
   snapshot. A core reset seen in the ring domain cancels a pending capture.
   The core reset level is asserted in the ring domain as soon as the core
   reset is, because its synchronizer is reset by it, so even a reset shorter
   than a ring cycle is seen. It is released through two stages, and the
   acknowledge crosses through three. The node's copy of the acknowledge
   follows the synchronized flag at every ring edge, and a difference loads
   the frame only while a capture is pending. After a reset longer than a
   ring cycle, the acknowledge change that the reset causes therefore finds
   the level low and is absorbed into the copy before the node can take a
   new capture. After a shorter reset, a capture on the third ring edge after
   the release can be loaded on the reset's own acknowledge change. The frame
   is still fresh, because the core answers the request within about 36 ns,
   inside the 50 ns ring period, so the snapshot is taken after the capture.

Picture settings (width, height, lambda) are sampled by the row scheduler when
``s_ref_`` takes the first beat of a picture. ``bist_en`` changes only while
the core is in reset or idle, and it holds off both input streams from the
core edge that first samples it high. Only registers sample the pin: the
ingresses' ready registers, which drive ``tready`` alone, one register at the
top ahead of the memory clocks, the top's controller and the start decision,
and one in each partition, all on the same edge and timed in func at the
pin's budget. Nothing acts on the pin within the cycle in which it changes.
The strip buffer and the block staging grant no ingress write while the top's
register of ``bist_en`` is high, while a BIST select of their macros is set,
or in the cycle after one clears, so a beat taken at the edge that first
samples ``bist_en`` high stays in the ingress queue through the run and is
written after it, outside the macros' quiet cycles.

Floorplan
---------

The die is about 3,364 by 2,117 um, close to 1.6 to 1. The four partitions
form a 2x2 cluster with 30 um channels between them. P0 (north-west) and P1
(north-east) are placed R0, and P2 (south-west) and P3 (south-east) are
placed MX, so every partition has its bus pins on the edge that faces the
outside of the cluster.

::

   west edge                                                         east edge
   +----------+-------------- north bus strip, 110 um --------------+--------+
   | s_cur_   |                          |                          |        |
   | s_ref_   |  P0, R0                  |  P1, R0                  | merger |
   | ingress  |                          |                          |        |
   | diff.    +--------------------------+--------------------------+ output |
   |          |                          |                          | reg.   |
   | strip    |  P2, MX                  |  P3, MX                  |        |
   | buffers  |                          |                          | m_out_ |
   | stagings |                          |                          |        |
   | sched.   +-------------- south bus strip, 125 um --------------+        |
   +----------+----------- ring, test, clock, reset pins -----------+--------+
     400 um                           2,814 um                    150 um

The west column, about 400 um wide, contains the stream ingress at the west
edge, the differencing, the row scheduler, both strip buffers and both block
stagings. The macros are rotated R90 with their pins facing east, and they
stand in two columns because one stack of all four would be 2,402 um tall.
The north and south bus strips, 110 and 125 um tall, each carry one copy of the
broadcast, the block bus and the row commands east, and the output words of
their two partitions to the east column, with a retiming register in front of
every partition port. The east column, about 150 um wide, contains the merger
and the output register at the east edge. Streams enter on the west edge and
leave on the east edge, and ring, test, clock and reset pins are on the south
edge, whose strip is the taller because it also carries their wires. The top
is sparse because its outline is set by the partitions, the bus
strips and the aspect ratio.

A partition is about 1,392 by 926 um, sized for 52% starting utilization
(section "Derivations", "Partition outline"). Its routing uses Metal1 to
Metal5.

::

   outer edge, bus pins (P0 shown)
   +-----------------------------------------+-----------------------+
   | reference window, R0, pins inward       | current difference    |
   +-----------------------------------------+                       |
   | capture flops, reference minus          | control               |
   | background, row registers, 32 columns   | tree, 8 to 1          |
   | with vector costs, tree 32 to 8   mouth > prediction          |
   |                                         | counters, ring node   |
   +-----------------------------------------+ BIST controller       |
   | background window, MX, pins outward     |                       |
   +-----------------------------------------+-----------------------+
   inner edge, cluster centre

The reference window lies along the outer edge in R0 with its pins facing
inward, and the background window lies along the inner edge in MX with its
pins facing outward, so the two ``A_DOUT`` rows face each other across a
channel as long as the macros (784 um) and about 670 um tall. Pixel ``k`` of
both words lands at the same x. The capture flops, the reference minus
background subtraction, the row registers, the 32 columns with their vector
costs and the first two tree stages sit in that channel in pixel order.
Only the eight tree results, the window write and read data, the addresses
and a few controls leave through the channel's mouth.
The current-difference SRAM and the control, the last tree stage, the
prediction, the counters, the ring node and the BIST controller take the
region beside the pair, next to the bus pins. Every partition port is
registered within about 50 um of its pin.

Power grid
----------

The partition grid uses Metal5 and TopMetal1. Metal5 straps cross the SRAM
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, upright on Metal4), and the
partition's supply pins are on TopMetal1. The top takes TopMetal2 from the chip
and joins each partition with a macro grid. The chip's feed is modelled as
source points on every TopMetal2 strap at the die's west and east edges.

The static IR drop limit of 2.5% a rail is shared between the levels, because
their drops add. A partition may drop 1.5% inside its own grid and the top
1.0% from the source points to the partition pins.

Clock tree and gating
---------------------

Each partition has five clock gates (``sg13g2_slgcp_1``, test enable from
``test_mode``) near the root of its tree, each behind the clock gate wrapper:

* the column array and the row registers
* the compare tree and the prediction logic
* the window and current-store wrappers
* the port registers
* the BIST controller

A waiting partition thus stops most of its tree. Below them, synthesis infers
local gates for registers with a load enable, such as the counters, the
snapshot and the ring shift stages. In the top, the retiming registers, the
memory wrappers, the ingress and the merger are gated by their valid signals.
A memory wrapper's clock also runs while the register of ``bist_en`` is high
or the BIST select of its macro is set, and for three cycles after an access
or a select, so that a run stopped by ``bist_en`` still returns the test pins
to idle.
At most 10% of all flops may stay on free-running branches (section
"Derivations", "Free-running flops"), which keeps idle standard-cell power
near 10% of full load against the limit of 15%. Synchronizer stages and the
``idle`` counter are among them, because they must see every edge.

Every SRAM is clocked ahead of the registers of its branch. Its clock pins
(``A_CLK`` and ``A_BIST_CLK``) are left out when the tree is built. Afterwards
a buffer (``sg13g2_buf_8``) drives them from the first net below the root of
the memory's gated branch that has the root's polarity, the one nearest the
memory among those under the fanout limit. Where that level would still
clock the memory after its registers, as on a shallow branch, the buffer
stands beside the clock gate on the root net instead. The memories then take
each edge ahead of the registers that drive their inputs, which cuts the
hold delay on those inputs (section "Derivations") and gives the read path
the same time. Both SRAMs of the window pair hang on one level of the tree
and take one edge within 0.08 ns, and their capture flops hang on one branch
buffer (``sg13g2_buf_16``, which the tree builder copies for each cluster)
and take another edge within 0.08 ns, so the pair captures in the same
cycle. The tree builder hangs the copies on leaves of one to three copies, so
a copy on a lightly loaded leaf clocks its flops early. After the tree, each
copy whose flops lead the latest by more than 0.04 ns steps down to
``sg13g2_buf_8`` and then ``sg13g2_buf_4`` while it still leads.

How far a memory leads its registers depends on the depth of its branch
below the memory's net. The figures of this section are those of release
1.1 (``make signoff`` at c240473), whose top layout release 1.2 keeps. At the
slow corner the strip buffers take the edge 1.23 to 1.35 ns ahead of their
registers (0.47 to 0.51 ns at fast), against 0.33 to 0.41 ns in the
partition. One clock gate
(``u_strip_buffer.u_memory_gate``) clocks both strip buffer wrappers. Its
branch ends on 308 clock pins, among them the 306 flops of the two wrappers,
which stand at the macro pins in a column about 50 um wide and 1,600 um tall
with the gate near its middle. The upper levels of the branch run the length
of that column with a cell every 170 to 320 um, so it is 13 cells deep from
the gate to the registers (83 cells, 24 of them the only load of their net).
The path to ``u_strip_buffer.u_reference.wdata_q[0]``, about 190 um from the
gate, passes through about 2,300 um between its cells. The tree builder
balances each gate with its branch, so the deeper the branch, the earlier the
gate. The four gates of the top whose branches are 11 to 14 cells deep take
the edge at 2.31 to 2.88 ns, and those of 3 to 5 cells at 3.16 to 4.09 ns.
The strip buffers' gate is the earliest of the 46 (2.31 ns), and their
registers take the edge at 4.32 to 4.45 ns, against a mean of 4.29 ns over
the top's registers. The memory's buffer hangs on the first net below the
gate with the root's polarity, two inverters down at 2.88 ns, as in the
partition, and 11 cells of the branch still lie between that net and the
registers. The buffer and its wire add 0.21 to 0.22 ns. The SRAM Liberty
declares no insertion delay at ``A_CLK``, and the memory pins are off the
tree while it is built, so the tree builder neither balances nor delays them.

.. list-table:: Memory clocks at the slow corner, late arrivals, ns (the flow's extraction of make signoff at c240473, which make memory-clocks read, in a timing session outside make)
   :header-rows: 1

   * - memories
     - gate
     - memory's net
     - SRAM clock pins
     - its registers
     - cells from the gate to the registers
     - cells from the memory's net to the registers
     - memory ahead
   * - partition, windows and current store
     - 0.509
     - 0.99 to 1.02
     - 1.150 to 1.177
     - 1.494 to 1.588
     - 7
     - 5
     - 0.33 to 0.41
   * - top, strip buffers
     - 2.314
     - 2.88
     - 3.096, 3.097
     - 4.321 to 4.446
     - 13
     - 11
     - 1.23 to 1.35
   * - top, block staging 0
     - 3.053
     - 3.69
     - 3.858
     - 4.375 to 4.396
     - 8
     - 5
     - 0.52 to 0.54
   * - top, block staging 1, from the gate's output
     - 3.256
     - 3.48
     - 3.680
     - 4.226 to 4.249
     - 4
     - 4
     - 0.55 to 0.57

The strip buffers' advance costs nothing that a check sees. It moves about
1.3 ns of the cycle from their input paths to their read paths. In ``make
sram-slack`` on the sign-off extraction of make signoff at c240473, the input
setup of the reference strip buffer keeps 3.767 ns and its read path
2.177 ns, against the 0.714 ns required, and the hold of its read data keeps
1.336 ns at the fast corner (1.589 to 1.604 ns at the block stagings). In
``make cell-classes`` no hold cell serves the strip buffers' address, data or
enable pins. The branch was built with the memory pins off it, so its depth
does not come from the memory clocks. On the sign-off extraction the strip
buffers' pins take the edge at 2.86 ns and their registers at 4.01 to
4.08 ns, 1.14 to 1.21 ns later. Release 2.0 builds every tree again, and
``make memory-clocks`` reports its memory clocks after ``make signoff``.

Spare cells
-----------

Both levels contain spare cells, so that a change of function after masks
can be made in the metal layers alone. A group holds eight cells
(``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``
and the scan flop ``sg13g2_sdfrbpq_1``) and one tie-low and one tie-high
cell of its own. Every input is tied low and the flop's ``RESET_B`` high.
The gates and the tie cells are kept by dont_touch, and the flops are left
free, because a dont_touch flop stops the tree builder on its clock. The
flops are clocked behind a gate that is seldom open (the BIST controller's
gate in a partition, the picture settings gate of the strip ingress at the
top), so they draw no idle power and are still timed.

The groups are added after global placement. Their number is 1% of the
cells placed before them, divided by 8 and rounded up. The 22,700 cells of a
partition at that point give 29 groups, 232 spare gates and flops and 58 tie
cells. The top takes 19 groups for its 15,053 cells, 152 spare gates and flops and 38 tie cells. A grid is laid over the core and
refined until enough of its points lie outside the macros, the partitions
with their keep-outs and the blockages, and every n-th free point takes a
group, so the spares cover the whole core. Spare cells form a class of their
own and are never counted among the function's cells.

Test
----

Scan
   There are 16 scan chains, on the chip's 16 scan-in and scan-out pins. A
   partition contains four chain segments and the top sixteen, and chain ``c``
   runs through top segment ``c`` and then segment ``c mod 4`` of partition
   ``c / 4``. The four partitions are identical, so chain lengths differ only
   by the top segments, which are stitched to within one flop of each other.
   The chains must be balanced within 10%. A lockup latch (``sg13g2_dllrq_1``)
   joins two segments on different clock branches, such as ring and core
   flops, or the top and a partition. Shift runs at 25 MHz with ``scan_clk`` on
   both clock ports. ``test_mode`` holds every macro's enables low, so the
   macros are tested by BIST alone.

Memory BIST
   A March C- controller in each partition tests its three macros one after
   another through their BIST ports, and one in the top tests its four. All
   five start together on a rising edge of ``bist_start`` while ``bist_en`` is
   high. ``bist_done`` and ``bist_fail`` combine the five controllers, and the
   result of each macro is in the ring frames.

.. list-table:: BIST order
   :header-rows: 1

   * - controller
     - macros in test order
     - cycles
   * - each partition
     - reference window, background window, current difference
     - 7,680
   * - top
     - reference strip buffer, background strip buffer, block staging 0,
       block staging 1
     - 10,240

Timing budgets
--------------

SRAM read path
   At the slow corner the clock-to-``A_DOUT`` delay of both macros is 5.15 to
   5.30 ns over the clock slews and loads of this design, so the read path
   keeps about 1.0 ns of slack only if the capture flop is within about 50 um
   of its pin and the SRAM clock does not arrive later than the flop's. The
   requirement of 10% of the period (0.71 ns) leaves about 0.3 ns for that
   skew and the wire. These figures rest on the SRAM Liberty alone and are
   estimates. At the first placement of release 2.0 none of the 160 SRAM
   outputs of a partition lies more than 26 um from its capture flop.

SRAM inputs
   The SRAM inputs need up to 1.11 ns of hold at the slow corner (``A_DIN`` of
   the 256x64) and 0.43 ns at the fast one, and the BIST pins carry the same
   arcs. With the tied and shared pins, 87 pins of each 256x64 and 55 of each
   256x32 are timed. Clocked with the registers around it, each would take
   two ``sg13g2_dlygate4sd3_1`` cells, about 460 in a partition. The SRAMs
   are therefore clocked ahead of those registers (section "Clock tree and
   gating"), and one delay cell serves each input that still misses the hold
   margin. Setup into the SRAM keeps more than 4 ns after it.

Hold margins
   Hold is repaired to a margin for each class of path, derived from the
   measured difference between the flow's extraction and sign-off's for that
   class.

   .. list-table:: Hold margins by class
      :header-rows: 1

      * - class
        - setting
        - margin, ns
        - largest optimism, ns
        - applied in
      * - SRAM inputs
        - ``SRAM_HOLD_MARGIN``
        - 0.04
        - 0.039
        - the memory input delay cells after the tree, the repairs after the
          tree and at global route, and at the top the routed ECO
      * - registers reached from an input port, and at the top the
          partitions' clock pins
        - ``PORT_HOLD_MARGIN``
        - 0.05
        - 0.041
        - the repairs after the tree and at global route, and at the top the
          routed ECO
      * - scan connections
        - ``SCAN_HOLD_MARGIN``
        - 0.02
        - 0.013
        - the shift repair
      * - every other path
        - ``HOLD_SLACK_MARGIN``
        - 0.05
        - 0.048
        - the repairs after the tree and at global route, and at the top the
          routed ECO

   The repairs work to ``HOLD_SLACK_MARGIN`` everywhere. The SRAM and port
   classes therefore get the specification's 50 ps plus the difference
   between their own margin and that one as hold uncertainty at their clock
   pins while the repairs run. It is taken off before the stage writes its
   constraints, so sign-off sees the 50 ps alone. The clock, reset and test
   control ports (``core_rst_n``, ``ring_rst_n``, ``scan_en``,
   ``test_mode``, ``bist_en``) belong to no port class. The margins replace
   the single shift hold margin of 0.2 ns that put 1,131 hold cells on the
   top's scan inputs in release 1.1. At the top, the ECO on the routed
   database repairs hold once more by class, on the flow's extraction of the
   routed wires, and mends only the ends under their margin, since routing
   can take more than a class's margin from what the repair after the tree
   left.

   The optimism is the flow's hold slack minus sign-off's at the same
   endpoint, both timed on the same routed layout, one with the flow's own
   extraction and one with sign-off's. ``make hold-correlation`` measures it
   for every hold endpoint of both levels, in the functional mode at the fast
   and slow corners and in the shift mode at the fast corner. The figures
   above come from the routed and signed-off layouts of release 1.1
   (c240473), whose constraints and extraction settings are those of this
   release, and count the endpoints within 0.3 ns of their hold, which are
   the ones that repair acts on. All four largest figures are at the top's
   fast corner. Each margin is that figure rounded up to the next 0.01 ns,
   and never less than 0.02 ns. Over every endpoint, slack included, the
   largest optimism is larger (scan 0.156, SRAM 0.130, ports 0.109, the rest
   0.272 ns), but all of it lies on endpoints with 0.28 ns or more of hold
   slack at sign-off, which no margin of this size would repair. The same
   measurement on this release's layouts is recorded with its first full
   pass.

Partition budget
   The partition's constraints give 60% of the period to the top (4.28 ns of
   input and output delay) and 40% to the partition. Every partition port is
   registered within about 50 um of its pin, so the partition side is a short
   wire to a flop. The budget of every port group, its exceptions and what the
   top must deliver are listed in the partition budgets.

Retiming registers
   The top places a retiming register within about 400 um of every partition
   port, in the bus strip, so every path between a partition and the top's
   west or east column has a full cycle of its own.

Derivations
-----------

Accumulator width
   A difference is a 9-bit signed value from -255 to 255, so one absolute
   difference is at most 510, and an MB's SAD at most 256 x 510 = 130,560.
   The vector cost could reach 15 x (31 + 15) = 690 and saturates at 511. SAD
   plus cost is at most 130,560 + 511 = 131,071 = 2\ :sup:`17` - 1, which
   fits 17 bits exactly.

Cycles per MB
   16 passes of 256 cycles make 4,096 accumulate cycles at 32 columns, and
   the setup and drain budget of 64 gives 4,160 cycles in steady state. The
   requirement of 4,608 leaves 448 cycles an MB for band starts and stalls. At
   16 columns every search figure doubles, to 8,192 and 8,320 cycles.

   The workload run measures the steady state as the longest interval
   between two records of one row, 4,134 cycles at 32 columns. Its picture
   is 4 MBs wide and 8 rows tall, so the 8 MBs of partition 0 also carry the
   first band's load, one band start and the drain, which do not shrink with
   the columns. The run measures 4,387 cycles an MB over the picture
   (``mb_cycles``), about 2,020 cycles in all above 8 x 4,134 and 5% under
   4,608. That figure, at 32 columns and not scaled, is the one held to the
   requirement. Release 1.2 measured 8,498 at 16 columns.

Band start
   The last partition of a band sets the band start, because the first strip
   of the next band waits for the slots of every partition. From its search
   end that partition takes 4 cycles to the search result and reads its
   prediction in about 100 cycles, 80 reads paced by its four output
   credits. Its six slot releases reach the top 9 cycles after the last
   read. The strip buffer port then carries the broadcast of the three
   prefetched strips (3 x 79 = 237 reads of rows 0 to 78), the ingress of
   the other three less the 16 rows prefetched (224 writes) and their
   broadcast (237 reads), 698 cycles in all, and the partition commits its
   first MB 6 cycles after its last row. The interval is about 820 cycles,
   and the first MB of a band takes about 4,160 + 820 = 4,980. The mean over
   a band of ``W`` MBs is 4,160 + 820 / ``W``, which is at most 4,608 for
   ``W`` of 2 or more (820 / 448 = 1.8).

   After its workload picture the workload run searches three pictures of 8
   rows back to back at ``W`` = 2 and at ``W`` = 1, and measures each
   partition from the last record of its second band to that of its sixth,
   four whole bands. The first band is left out because after idle the later
   partitions of a band wait for their first blocks, so partition 0 ends
   that band about 140 cycles early. Every partition gives the same figures.

   .. list-table:: Band start in the workload run
      :header-rows: 1

      * - figure
        - 32 columns
        - 16 columns
      * - search end to the commit of the next band's first MB, last
          partition, from a trace of the run at ``W`` = 1
        - 819
        - 819
      * - first MB of a band, search end to search end
          (``sustained_mb_cycles_w1``), against 4,160 + 820 = 4,980 at 32
          columns and 8,320 + 820 = 9,140 at 16
        - 4,949
        - 9,039
      * - mean over whole bands at ``W`` = 2 (``sustained_mb_cycles_w2``),
          against 4,608 at 32 columns and 9,216 at 16
        - 4,542
        - 8,627
      * - last record of band 0 to the first of band 1 in the workload
          picture, less 4,096 (``band_start_cycles``)
        - 805
        - 799

   Release 1.2 measured a ``band_start_cycles`` of 900 at 16 columns.

720p30
   A 1280x720 picture is 80 MBs wide and 45 MB rows tall, so it has 12 bands,
   the last holding only row 44, which P0 searches. P0 searches 12 rows of 80
   MBs, 960 MBs. Within the budget a band takes 80 x 4,160 + 820 = 333,620
   cycles and a picture 12 x 333,620 = 4,003,440 cycles, against 140 MHz /
   30 = 4,666,667 cycles (86%). With the measured steady state and band
   start a band takes 80 x 4,134 + (4,949 - 4,134) = 331,535 cycles and a
   picture 3,978,420 (85%, about 15% to spare). At the mean limit of 4,608 cycles the
   picture takes 960 x 4,608 = 4,423,680 cycles (95%). At 16 columns
   releases 1.0 to 1.2 measured 8,214 cycles in steady state and 900 at a
   band start, so a picture takes 12 x (80 x 8,214 + 900) = 7,896,240
   cycles, about 17.7 pictures a second.

Search end to record
   The record reaches ``m_out_`` in exactly 8 cycles, the whole limit, so no
   cycle is left. The tree's last stage and the running-best compare are
   registered as the search result before the hand-over, and the merger
   writes each word into its partition's buffer and requests it from there
   before its output register. ``make record-latency`` measures 8 cycles for every record,
   both with partition 0 searching alone (``record_latency_single``) and with
   all four partitions searching (``record_latency_max``).

   The merger sends one beat a cycle and a waiting record ahead of any
   prediction beat, so only a record of another partition can delay a record.
   A partition has at most one record at the merger, because its next record
   follows a whole MB later. A record therefore waits behind at most three
   others, one cycle each, and takes at most 8 + 3 = 11 cycles when records
   meet. The bench holds every record to 8 cycles plus one for each record of
   another partition that leaves the merger ahead of it, and never to more
   than 11.

   Records of different partitions do not meet through the ports. The strips
   of a band reach partition ``p`` 16 strip rows after partition ``p-1``, and
   a current block that is held back delays every later block of the stream
   by at least its 128-cycle ingress, so the search ends of the partitions
   stay apart (16 cycles at the closest, ``search_end_closest``). The bench therefore
   makes records meet in two other ways. It holds ``m_out_tready`` low from a
   search end of partition 0 until two, then three, then four records of the
   band wait at the merger, and checks that each leaves one cycle after each
   record ahead of it. It also drives a second merger on its word interface
   with records of two, three and four partitions in one cycle or one or two
   cycles apart, while the other partitions have prediction rows waiting, and
   adds the 6 cycles from search end to merger input that it measures on the
   design.

   .. list-table:: Record latency at 32 columns, ``make record-latency``
      :header-rows: 1

      * - case
        - worst latency (cycles)
      * - partition 0 searching alone (``record_latency_single``)
        - 8
      * - four partitions searching (``record_latency_max``)
        - 8
      * - second merger, no other record there (``record_latency_merger_alone``)
        - 8
      * - second merger, records of two partitions meeting
        - 9
      * - second merger, records of three partitions meeting
        - 10
      * - second merger, records of all four meeting (``record_latency_contended``)
        - 11

   The held groups of two, three and four records left in the first two,
   three and four cycles after ``m_out_tready`` rose. Release 1.2 measured
   the same figures at 16 columns. In ``make test-record-latency`` at commit
   7bdb87e, a planted merger that lets a prediction beat in between two
   records passes the uncontended runs and
   fails both contended cases (14 cycles with four records), and one that
   takes records and prediction rows in turn fails the second merger.

   The contended figure adds two measurements, the design's path to the
   merger and the second merger's wait, because no record of the design met
   another at the merger while ``m_out_tready`` was high. The held groups have
   no prediction rows waiting, so only the second merger checks that records
   go ahead of rows there. The 8 cycles also assume that the partition's
   prediction beats of its previous MB have left, because the beats of one
   partition keep their order. After ``m_out_tready`` has been low for most
   of an MB, a record waits behind them. The bench does not measure that
   case.

.. list-table:: Record path (cycle 0 is the last accumulate)
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - compare tree, 32 to 8
   * - 2
     - compare tree, 8 to 2
   * - 3
     - compare tree, 2 to 1, and compare with the running best
   * - 4
     - search result register, zero-vector decision (from release 1.2),
       hand-over, record offered to the output port
   * - 5
     - partition output register
   * - 6
     - top retiming register in front of the partition
   * - 7
     - merger buffer entry and registered request
   * - 8
     - merger output register, ``m_out_tvalid`` high

BIST run
   March C- makes 10 accesses to every word (1 + 2 + 2 + 2 + 2 + 1), so a
   macro takes 10 x 256 = 2,560 cycles. A partition's three macros take 7,680
   cycles and the top's four 10 x 256 x 4 = 10,240, which sets the run. The
   dead cycles around ``A_BIST_EN`` and the result registers add a few cycles,
   within the 16 allowed.

Bus strip wires
   At the busiest point of a strip, between the pins of its two partitions,
   the strip carries the shared broadcast, block and command wires (128 + 3,
   32 + 7 and 7 + 7 + 4 + 8, 196 in all), the eastern partition's three valid
   and four status wires, and the western partition's 66 output wires and its
   credit, 270 in all. The test, ring, clock and reset wires of both
   partitions add at most about 50, about 320 in all. The 110 um strip has 261
   horizontal tracks on each of Metal3 and Metal5 at a pitch of 0.42 um, 522
   in all, so the strip is about 61% full. At the platform's default pitch of
   0.48 um it has 458 tracks and is 70% full.

   The global router keeps back part of each layer's tracks for pin access.
   With the partition's settings (half of Metal3 and 15% of Metal5) the 110 um
   strip offers it 352 of its 522 tracks, and the top's global route
   overflowed by about 9,000 tracks, although the detailed router, which sees
   every track, routed the strips cleanly. The top therefore keeps back 20% of
   Metal3, 30% of Metal2 and 15% of the layers above, which leaves 431 tracks
   in a 110 um strip. The south strip then still overflowed by 133 tracks
   below the channel between the southern partitions, where the wires of the
   44 south pins join the bus, so it is 125 um tall and offers 491 tracks.

Die outline
   The cluster is 2 x 1,392.0 + 30 = 2,814.0 um wide and 2 x 926.1 + 30 =
   1,882.2 um tall. With the 400 um west column, the 150 um east column and
   strips of 110 and 125 um the die is 3,364.0 by 2,117.2 um (7,122,261 um2,
   1.59 to 1), and its core 3,343.68 by 2,094.12 um. The partition's outline
   is solved for that aspect (section "Partition outline"). The rotated top
   macros are 118.78 um wide, so their two columns take 238 um of
   the west column. The broadcast lane between the strip buffers and the
   cluster is 110 um wide, and the ingress lane at the west edge takes the
   rest, about 32 um beside the stagings.

Partition outline
   The outline is sized for 52% starting utilization and fixed at RTL
   freeze. It counts the synthesized standard cells with every flop at its
   scan flop's area (``sg13g2_sdfrbpq_1``, 63.5 um2, against 49.0 um2 for
   ``sg13g2_dfrbpq_1``) and the three macros (2 x 784.48 x 118.78 + 416.64 x
   118.78 = 235,850 um2). The core area is (cells + 235,850) / 0.52 um2. Its
   width follows from the top's 1.6 to 1 aspect across the west and east
   columns, the bus strips and the channels, its height is rounded to whole
   rows and its width to whole sites, so the utilization comes out close to
   52%. The die adds 4.80 um at each side and 3.78 um at top and bottom.

.. list-table:: Partition outline
   :header-rows: 1

   * - quantity
     - releases 1.0 to 1.2, 16 columns, synthesis of 6e59023
     - release 2.0, 32 columns, synthesis of b55c5fe
   * - cells of ``search_partition``, flops
     - 14,010, 3,399
     - 19,868, 4,391
   * - logic area without flops
     - 98,445 um2
     - 144,343 um2
   * - flops at 63.504 um2 (``sg13g2_sdfrbpq_1``)
     - 215,850 um2
     - 278,846 um2
   * - macros
     - 235,850 um2
     - 235,850 um2
   * - core area at 52%, (cells + macros) / 0.52
     - 1,057,971 um2
     - 1,267,383 um2
   * - core, width by height
     - 1,255.20 by 839.16 um, 52.23%
     - 1,382.40 by 918.54 um, 51.90%
   * - outline (die), width by height
     - 1,264.80 by 846.72 um
     - 1,392.00 by 926.10 um (1,289,131 um2)

Release 2.0's outlines were derived by ``scripts/outline.py`` from the first
synthesis at 32 columns and set in commit add4eee, the top's from the
partition's (section "Die outline"). The die and core of both levels stand
as fixed numbers in the floorplan settings of each level, which the flow
reads, so that a later synthesis or tool change cannot move the outline, the
pins or the grid, and they are fixed at the release's RTL freeze. The
outlines of releases 1.0 to 1.2 came from the synthesis of their frozen RTL
at 6e59023, with a top of 3,109.60 by 1,958.44 um. ``make
outline-derivation`` repeats the derivation from the current synthesis and
compares it with the numbers in the settings.

RTL freeze of release 2.0
   The RTL of release 2.0 is frozen at commit b55c5fe, the merge of release
   1.2's patches with ``COLUMNS`` at 32. Both levels were placed within 5%
   of the period and went through routing, GDS and sign-off in every mode
   with that RTL, and no report of the first full pass called for an RTL
   change. The outlines fixed with it are those of add4eee: the partition
   1,392.0 by 926.1 um (1,289,131 um2) and the top 3,364.0 by 2,117.2 um
   (7,122,261 um2). A later change to ``rtl/`` needs a reason from a report,
   a review or a failing test. Five faults found at the ports and crossings
   with legal input were mended after the freeze, each with a failing test:
   the ingress handshake as ``bist_en`` rises (fd0dbe4), the BIST stop
   (2fecfd3) and start (19b2bf8), the first configuration load after a core
   reset (11188df) and the band start (661830e). A sixth, ``bist_en`` acting
   on the ingress handshakes, the top's controller and the start decision
   within the cycle in which it changes on paths that no mode timed, was
   mended by sampling it only in registers, timed at its budget. They fit the same
   outlines and were laid out again at both levels.

Pixel channel
   In the 918.54 um core the windows leave 918.54 - 2 x 118.78 = 680.98 um
   between them, and the channel between their keep-outs of 5 um is about
   671 um tall and as long as the macros, 784.48 um. At 32 columns it holds
   the capture flops, the subtraction, the row registers (846 flops), the
   32 columns (1,152 flops) with their vector costs and the tree's first two
   stages. The first placement of release 2.0 gives the figures below.

.. list-table:: Pixel channel at the first placement of release 2.0, before the clock tree
   :header-rows: 1

   * - quantity
     - value
   * - channel region, width by height
     - 794.5 by 671.0 um
   * - cell density
     - 45.7%
   * - cell density in bins of 99 um, west to east
     - 4, 25, 54, 57, 59, 53, 56 and 58%
   * - nets leaving the channel
     - 549, against 3,194 horizontal tracks at its mouth

SRAM read slack
   The Liberty of the 256x64 at the slow corner (1.08 V, 125 C) gives a
   clock-to-``A_DOUT`` delay of 5.15 ns at the smallest clock slew and load,
   5.22 to 5.25 ns at a clock slew of 0.1 to 0.2 ns with a flop 50 um away,
   and 5.29 ns at 0.35 ns of clock slew and 0.01 pF, or at 0.19 ns and
   0.034 pF. The table's corner, at 0.6 ns of clock slew and 0.064 pF, is
   5.46 ns. The 256x32 is about 0.025 ns faster, and a falling ``A_DOUT`` about
   0.11 ns faster. At the fast corner (1.32 V, -55 C) the delay is 1.84 to
   2.01 ns over the whole table. These figures are estimates, because they
   come from the SRAM Liberty alone.

.. list-table:: Read path at the slow corner (estimate)
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.14
   * - setup uncertainty
     - -0.20
   * - clock to ``A_DOUT``, 5.30 with a 5% late derate
     - -5.57
   * - setup of the capture scan flop, ``A_DOUT`` slew about 0.1 ns
     - -0.35
   * - slack before clock skew and wire
     - 1.02
   * - required, 10% of the period
     - 0.71
   * - left for skew between SRAM and flop clock, and the wire
     - 0.31

Hold into the SRAMs
   The hold requirements of the input pins, read from the same Liberty files,
   are in the table below. The first figure of each range is at the smallest
   clock and data slews, and the second at a clock slew of 0.19 ns and the
   smallest data slew. The fast corner of the SRAM views is at -55 C, while
   the standard-cell fast view is at -40 C.

.. list-table:: Hold requirement of the SRAM inputs (estimate)
   :header-rows: 1

   * - pins
     - slow, ns
     - fast, ns
     - slow, table worst
   * - ``A_DIN``, ``A_BIST_DIN`` of the 256x64
     - 1.05 to 1.11
     - 0.41 to 0.43
     - 1.22
   * - ``A_DIN``, ``A_BIST_DIN`` of the 256x32
     - 0.91 to 0.96
     - 0.36 to 0.38
     - 1.08
   * - ``A_ADDR``, ``A_BIST_ADDR``
     - 0.85 to 1.02
     - 0.34 to 0.43
     - 1.38
   * - ``A_WEN``, ``A_REN``, ``A_MEN`` and their BIST twins
     - up to 0.94
     - up to 0.49
     - 0.94

With the SRAM clocked with its registers, a pin flop (clock to Q 0.29 ns at
the slow corner) and two ``sg13g2_dlygate4sd3_1`` cells (0.58 ns each,
lightly loaded) give 1.45 ns, 1.38 ns with a 5% early derate, against
1.11 + 0.05 = 1.16 ns. At the fast corner they give 0.14 + 2 x 0.28 =
0.70 ns against 0.48 ns. One delay cell would leave 0.87 ns at the slow
corner, too little. A 256x64 has 75 functional pins and 12 timed BIST pins
(the eight address bits, three enables and the shared pattern bit), and a
256x32 has 43 and 12, so a partition has 2 x 87 + 55 = 229 timed pins and
458 delay cells. The clock slews at the SRAM clock pins must stay near
0.2 ns, because the address hold rises to 1.38 ns at 0.6 ns.

A buffer on the first tree level below the root of the memory's gated branch
put the SRAM clock 0.33 to 0.41 ns ahead of its registers at the slow corner
and 0.13 to 0.17 ns at the fast, in the partition of release 1.1 (``make
memory-clocks``). One delay cell then gives 0.29 + 0.58 + 0.33 = 1.20 ns
against 1.16 ns at the slow corner, and 0.14 + 0.28 + 0.13 = 0.55 ns against
0.48 ns at the fast. Release 1.1's hold margin of 0.1 ns was still short by
a few picoseconds on most ``A_DIN`` pins, which the repair closed with a
small buffer. From release 2.0 the delay cells work to the margin of the
SRAM class (section "Timing budgets", "Hold margins"). The root of the
branch would give more advance, but a buffer on it loads the clock gate and
delays every register of the branch, which cost more hold cells elsewhere
than it saved. It serves only a branch so
shallow that its first level stands behind the registers.

Search columns
   Release 2.0 sets ``COLUMNS`` to 32, the grade that the requirements plan,
   because at 16 columns 720p is searched at about 17.7 pictures a second
   rather than 30 (section "720p30"). Releases 1.0 to 1.2 were built at 16,
   the value whose first synthesis lay nearer the 16,000 cells that the
   requirements estimate for a partition (14,513 cells against 20,194 at
   32).

   ``make unit-counts`` synthesizes the partition at both values, from the
   same RTL with the project's synthesis script at the slow corner, and
   keeps every module, so its totals differ slightly from those of the flat
   synthesis.

.. list-table:: Partition standard cells by unit, ``make unit-counts``
   :header-rows: 1

   * - unit
     - cells, 16 columns
     - flops, 16 columns
     - cells, 32 columns
     - flops, 32 columns
   * - search columns (``search_column``)
     - 3,044
     - 576
     - 6,100
     - 1,152
   * - compare tree
     - 1,744
     - 174
     - 3,325
     - 287
   * - row registers
     - 1,867
     - 558
     - 2,836
     - 846
   * - prediction unit
     - 1,558
     - 345
     - 1,553
     - 345
   * - output port
     - 1,189
     - 205
     - 1,185
     - 205
   * - window store
     - 1,052
     - 402
     - 1,046
     - 402
   * - ring node
     - 920
     - 208
     - 923
     - 208
   * - partition glue (``search_partition``)
     - 687
     - 212
     - 689
     - 212
   * - search control
     - 638
     - 162
     - 619
     - 158
   * - event counters
     - 622
     - 198
     - 622
     - 198
   * - column array glue (``column_array``)
     - 138
     - 9
     - 229
     - 9
   * - vector cost
     - 207
     - 22
     - 214
     - 23
   * - ring core port
     - 211
     - 207
     - 211
     - 207
   * - March C- BIST
     - 202
     - 46
     - 202
     - 46
   * - current store
     - 169
     - 91
     - 164
     - 91
   * - clock gates
     - 11
     - 0
     - 11
     - 0
   * - reset synchronizer
     - 2
     - 2
     - 2
     - 2
   * - total
     - 14,261
     - 3,417
     - 19,931
     - 4,391

The search columns and the compare tree double with ``COLUMNS``, and the row
registers hold ``COLUMNS`` + 15 pixel positions in each of their two
registers, 47 in place of 31. These three units grow from 6,655 to 12,261
cells, and every other unit keeps its size.

Size
   The first synthesis at 32 columns (b55c5fe, slow corner) gives a
   partition of 19,868 cells, 4,391 flops and 595,306 um2 of cell and macro
   area, and a top of 7,956 cells and 3,697 flops. Placed, a partition is
   planned at about 24,700 cells and the subsystem at about 113,000, against
   the requirements' estimate of about 76,000 (16,000 a partition and
   12,000 at the top). Release 1.1 already placed 87,614 cells at 16
   columns, and at 32 columns the search columns and the compare tree
   double and the row registers grow by half (section "Search columns").
   The first full pass placed 24,947 cells in a partition and 16,826 at the
   top, 116,614 in all with the spare cells; the layout signed off at
   c54e3b1 places 24,816 and 15,776, 115,040 in all. The estimate stays in
   the README's targets table beside the measured size and its cause.

Free-running flops
   The budget of 10% is about 2,130 of the 21,261 flops of the first
   synthesis at 32 columns (4 x 4,391 in the partitions and 3,697 at the
   top). The four ``idle`` counters take 128 of them and the synchronizers
   a few dozen. The ring's 832 shift stages, which run on ``ring_clk``,
   would take nearly 40% of the budget if they were not gated by
   ``ring_shift`` and the frame load.

References
----------

B. Sprunt, "Pentium 4 Performance-Monitoring Features", IEEE Micro, vol. 22,
no. 4, July-August 2002, pp. 72-82. Section "Event detectors and counters".

J.-L. Pagès, "Système de déclenchement de deuxième niveau pour la recherche de
traces chargées, appliquée aux particules Λ, dans le cadre de l'expérience UA6
sur l'accélérateur Sp̄pS du CERN", doctoral thesis, Université de Lausanne,
1993. Sections 7.1.6 "L'électronique : PCA et NSE" and 8.2.2 "Les réseaux".
