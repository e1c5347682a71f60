Interface
=========

The subsystem takes current blocks and reference strips on two AXI4-Stream
inputs, searches each 16x16 macroblock (MB) over 32 by 16 integer offsets on
background differences, and returns one vector record and 16 prediction rows
for each MB on one AXI4-Stream output. Configuration and event counts travel on
a register ring with its own clock. This document gives what can be seen at the
ports and in the ring frame, and the internal interface between the top and a
partition. The search itself, the memories and the floorplan are in the plan.

All signals are active high unless the name ends in ``_n``. Pixels are
unsigned 8-bit values. Pixel 0 of a group is in the least significant byte.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 7.14 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, synchronized inside
   * - ``s_cur_tdata``
     - in
     - 128
     - core_clk
     - current pixels in bits 63:0, co-located background pixels in 127:64
   * - ``s_cur_tvalid``, ``s_cur_tlast``, ``s_cur_tuser``
     - in
     - 1 each
     - core_clk
     - beat valid, last beat of a block, first beat of a picture
   * - ``s_cur_tready``
     - out
     - 1
     - core_clk
     - beat taken
   * - ``s_ref_tdata``
     - in
     - 128
     - core_clk
     - reference pixels in bits 63:0, background pixels at the same
       position in 127:64
   * - ``s_ref_tvalid``, ``s_ref_tlast``, ``s_ref_tuser``
     - in
     - 1 each
     - core_clk
     - beat valid, last beat of a strip, first beat of a picture
   * - ``s_ref_tready``
     - out
     - 1
     - core_clk
     - beat taken
   * - ``m_out_tdata``
     - out
     - 128
     - core_clk
     - a record in bits 63:0 (127:64 zero), or one prediction row
   * - ``m_out_tvalid``, ``m_out_tlast``, ``m_out_tuser``
     - out
     - 1 each
     - core_clk
     - beat valid, last prediction row of an MB, record beat
   * - ``m_out_tid``
     - out
     - 2
     - core_clk
     - partition that produced the beat
   * - ``m_out_tready``
     - in
     - 1
     - core_clk
     - beat taken
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 50 ns, asynchronous to core_clk. ring_clk may stop
       between ring operations.
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, asserted asynchronously, released on a ring_clk edge
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ring_clk
     - serial data in, shift enable, capture request, update request
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - serial data out
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - scan chain 0 to 15
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: macros disabled, clock gates open, resets from the pins
   * - ``bist_en``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``bist_start``
     - in
     - 1
     - core_clk
     - a rising edge starts a March C- run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - core_clk
     - run finished, a macro failed

Input streams
-------------

A picture is ``W`` MBs wide and ``H`` MB rows tall, as set in the ring frame
and sampled at the start of each picture. MB rows are taken in bands of four:
band ``m`` holds rows ``4m`` to ``4m+3``, and partition ``p`` searches row
``4m+p``. The last band of a picture whose height is not a multiple of four has
fewer rows, and partitions without a row in it take no part in it.

Current blocks (``s_cur_``)
   One block is 32 beats. Beat ``b`` carries row ``b/2`` of the block, pixels
   ``8(b mod 2)`` to ``8(b mod 2)+7``. Blocks come band by band, and in a band
   by MB column ``x`` from 0 to ``W-1``, and for each column by partition from
   0 to 3, skipping partitions without a row in the band. ``tuser`` is 1 on
   beat 0 of the first block of a picture and 0 elsewhere. ``tlast`` is
   expected on beat 31 of each block and is not used by the design.

Reference strips (``s_ref_``)
   A strip is 8 pixels wide and 80 rows tall. Strip ``s`` of band ``m``
   covers picture columns ``8s`` to ``8s+7`` and picture rows ``64m-8`` to
   ``64m+71``, one row a beat from the top. Each band has the strips ``-2`` to
   ``2W+1`` in order. The frame-store DMA replicates edge pixels for rows and
   columns outside the picture, and the subsystem does no padding. ``tuser``
   is 1 on the first beat of the first strip of a picture. ``tlast`` is
   expected on row 79 of each strip and is not used by the design.

Beats are counted from ``tuser``, so every picture must be complete. A beat
without ``tuser`` offered where the first beat of a picture is expected is
taken and discarded. The two
streams start pictures in turn. ``s_ref_`` takes the first beat of picture
``N`` only after ``s_cur_`` has taken the first beat of picture ``N-1``, and
``s_cur_`` takes the first beat of picture ``N`` only after ``s_ref_`` has
taken it. The picture settings are sampled when ``s_ref_`` takes the first
beat of a picture, and the current-block side uses the same settings for that
picture.

The ingress holds ``tready`` low while it has no room, while the core is in
reset or has not loaded its configuration after a reset, and from the core
edge that first samples ``bist_en`` high until the edge that first samples
it low. ``tready`` is a register: it never changes within the cycle in which
``bist_en`` changes and never depends on ``tvalid`` of the same cycle, so a
beat on offer with ``tready`` high in the cycle in which ``bist_en`` rises is
transferred at the next edge. Such a beat waits in the ingress, and no beat is
written to a macro, from that edge until ``bist_en`` is low again and every
BIST select of the macro has been clear for a cycle, so the beat survives a
BIST run and is used after it.

Output stream
-------------

For each MB a partition sends one record beat and then 16 prediction beats,
MBs of its row in order of ``x``. The merger forwards the beats of the four
partitions one at a time. The beats of one partition keep their order, and
``m_out_tid`` names the partition. A record beat waiting at the merger goes
out ahead of any prediction beat. Otherwise the order among partitions is
round robin and is not specified further, so a receiver separates the
partitions by ``m_out_tid``.

.. list-table:: Record beat (``m_out_tuser`` = 1, ``m_out_tlast`` = 0)
   :header-rows: 1

   * - bits
     - field
     - coding
   * - 7:0
     - ``dx``
     - taken vector, two's complement, -16 to 15
   * - 15:8
     - ``dy``
     - taken vector, two's complement, -8 to 7
   * - 32:16
     - ``cost``
     - SAD plus vector cost of the taken vector, unsigned
   * - 33
     - ``zero_bias``
     - 1 when the MB took (0, 0) in place of a best vector other than
       (0, 0), 0 otherwise (zero before release 1.2)
   * - 39:34
     - zero
     - 
   * - 46:40
     - ``mb_x``
     - MB column
   * - 47
     - zero
     - 
   * - 54:48
     - ``mb_y``
     - MB row
   * - 55
     - zero
     - 
   * - 63:56
     - ``picture``
     - pictures started since the core reset, modulo 256, the first being 0
   * - 127:64
     - zero
     - 

Prediction beat ``i`` (``m_out_tuser`` = 0) carries row ``i`` of the
prediction, pixel ``j`` in bits ``8j+7:8j``. ``m_out_tlast`` is 1 on row 15.

Search result
-------------

With ``c`` the current pixels, ``r`` the reference, ``b`` the background of
the current block (from ``s_cur_``) and ``g`` the background of the reference
(from ``s_ref_``), all at picture coordinates, the MB at ``(x0, y0)`` in
pixels has for each vector ``(dx, dy)``, ``-16 <= dx <= 15`` and
``-8 <= dy <= 7``::

   SAD(dx, dy)  = sum over 0 <= i, j <= 15 of
                  | (c(y0+i, x0+j) - b(y0+i, x0+j))
                    - (r(y0+i+dy, x0+j+dx) - g(y0+i+dy, x0+j+dx)) |
   cost(dx, dy) = SAD(dx, dy) + min(511, lambda * (|dx - px| + |dy - py|))

where ``(px, py)`` is the vector taken by the MB to the left in the same row
of the same picture, and ``(0, 0)`` for ``x = 0``. The best vector
``(bx, by)`` has the smallest cost ``B``. Of equal costs the first in scan
order wins, scan order being ``dy`` ascending and, for each ``dy``, ``dx``
ascending. Both differences are 9-bit signed values, so ``cost`` is at most
131,071 and fits its 17 bits.

From release 1.2 the MB prefers the zero vector, so that sensor noise on an
unchanged background does not pull it to a small vector other than
``(0, 0)``. With ``C0 = cost(0, 0)``, by the same formula and against the
same ``(px, py)``, the MB takes::

   (0, 0) with cost C0      when C0 < B + 16 * lambda
   (bx, by) with cost B     otherwise

The sum is exact and can exceed 131,071. ``lambda`` is the value that the
MB's vector cost uses, sampled for each picture. With ``lambda`` 0 the MB
takes ``(bx, by)``, because ``C0`` is never below ``B``, and when
``(bx, by)`` is ``(0, 0)`` it takes that vector as before. In both cases the
MB takes its best vector and ``zero_bias`` is 0. The taken vector is the
MB's result. The prediction is formed at it, the record carries it and its
cost, and the next MB of the row takes it as ``(px, py)``. Before release
1.2 the taken vector was always the best vector.

The prediction at the taken vector is::

   pred(i, j) = clip(r(y0+i+dy, x0+j+dx) - g(y0+i+dy, x0+j+dx) + g(y0+i, x0+j), 0, 255)

Throughput
----------

At 32 search columns a partition searches an MB in 4,096 accumulate cycles
and at most 64 more for setup and drain. The first MB of each band also waits
about 820 cycles for its strips, so over a sustained workload of whole bands
``W`` MBs wide the mean is about 4,160 + 820 / ``W`` cycles an MB. It is at
most 4,608 for ``W`` of 2 or more, and at most 4,980 for ``W`` = 1. At 16
columns every figure of the search doubles.

From the search end (the cycle of the last accumulate of the MB) the record
beat is on ``m_out_`` with ``m_out_tvalid`` high in at most 8 cycles, if
``m_out_tready`` is high, no record of another partition is waiting and no
earlier prediction beat of the same partition is still waiting. The beats of
one partition keep their order, so after a long stall of ``m_out_tready`` a
record leaves behind its own partition's queued prediction beats. Each record
of another partition that is ahead of it adds one cycle, up to 11 cycles with
all four partitions.

Register ring
-------------

The ring runs from ``ring_si`` through the top node, P0, P1, P3 and P2 to
``ring_so``. Each node holds a frame of shift stages. On a rising edge of
``ring_clk`` with ``ring_shift`` high, every stage takes the value of the
stage above it, the highest stage of a node takes the node's input and bit 0
drives the node's output. ``ring_so`` is bit 0 of P2's frame. The ring is 832
bits long: the top's 32 and 200 for each partition. A write shifts in 832
bits, the last 32 of them being the top's frame, highest bit last.

``ring_capture`` and ``ring_update`` are taken on an edge at which they are
high and ``ring_shift`` is low. Both may be taken on one edge.

Update
   The top copies its configuration stages into the held configuration and
   toggles its update flag. The core then loads the held configuration within
   8 core cycles plus two ring cycles. The partitions take no action.

Capture
   Each node requests a snapshot from the core. The core copies its counters
   and BIST results into a snapshot register and acknowledges, and the node
   then loads its frame from the snapshot and sets its ``loaded`` bit. The
   load takes place on the fourth ring edge after the capture edge at the
   latest. The top frame takes the held configuration at its load, so it
   shows an update on the capture edge, and an update on one of the four
   edges after it may or may not be shown. ``ring_shift`` must stay low on
   the four edges after the capture edge. A ``ring_shift`` edge while a
   capture is still pending cancels it, and the frame is then shifted with
   ``loaded`` clear and with the rest of the frame as it was before the
   capture. A core reset while a capture is pending also cancels it. The
   snapshot registers hold data only and are not cleared by a core reset.

.. list-table:: Top frame, 32 bits
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - after a capture
   * - 6:0
     - ``width``, MBs a row, 0 taken as 1
     - read, write
     - 80
     - held value
   * - 7
     - zero
     - read
     - 0
     - 0
   * - 14:8
     - ``height``, MB rows, 0 taken as 1
     - read, write
     - 45
     - held value
   * - 15
     - zero
     - read
     - 0
     - 0
   * - 19:16
     - ``lambda``, weight of the vector cost and, from release 1.2, of the
       zero-vector threshold ``16 * lambda``, sampled for each picture
     - read, write
     - 4
     - held value
   * - 23:20
     - zero
     - read
     - 0
     - 0
   * - 24
     - ``loaded``
     - read
     - 0
     - 1
   * - 25
     - ``bist_done``
     - read
     - 0
     - top controller done
   * - 29:26
     - ``bist_fail``, one a macro: reference strip buffer, background strip
       buffer, block staging 0, block staging 1
     - read
     - 0
     - result
   * - 31:30
     - zero
     - read
     - 0
     - 0

.. list-table:: Partition frame, 200 bits, read only
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``loaded``
   * - 1
     - ``bist_done``
   * - 4:2
     - ``bist_fail``: reference window, background window, current difference
   * - 7:5
     - zero
   * - 39:8
     - ``mbs_done``
   * - 71:40
     - ``search_cycles``
   * - 103:72
     - ``strip_wait``
   * - 135:104
     - ``block_wait``
   * - 167:136
     - ``output_wait``
   * - 199:168
     - ``idle``

Bits shifted into a partition's frame pass through it and are not kept by a
capture. The frame resets to zero.

Event counters
--------------

Each partition counts its own events in 32-bit counters that wrap, are
cleared by a core reset and are not cleared by a capture.

.. list-table::
   :header-rows: 1

   * - counter
     - adds one
   * - ``mbs_done``
     - for each MB whose last prediction word leaves the partition
   * - ``search_cycles``
     - in each cycle in which the search columns accumulate, exactly 4,096
       for each MB at 32 columns and 8,192 at 16
   * - ``strip_wait``
     - in each cycle in which a row is assigned and the current block of the
       next MB not yet started is present, but not all of its strips, whether
       or not an MB is being searched
   * - ``block_wait``
     - in each cycle in which a row is assigned and the current block of the
       next MB not yet started is not present, whether or not an MB is being
       searched
   * - ``output_wait``
     - in each cycle in which the output port has a word to send and no
       credit
   * - ``idle``
     - in each cycle with no row assigned, no search and no prediction

Resets
------

A core reset alone (``core_rst_n`` low) abandons the picture. Every core
register is cleared but the snapshot registers. ``m_out_tvalid`` is low from
the assertion, and a packet cut off by the reset is not completed.
``s_cur_tready`` and ``s_ref_tready`` stay low until the core has loaded the
held configuration. ``s_ref_tready`` then rises at most 16 core cycles after
``core_rst_n`` rises, and ``s_cur_tready`` only once ``s_ref_`` has taken the
first beat of a picture, as the rule that the streams start pictures in turn
requires. A beat
offered in the first cycle after the reset ends is therefore taken only when
``tready`` rises. From then on each input port takes and discards beats until
one with ``tuser`` set, which is taken as the first beat of a picture. The DMA
must restart both streams from the first beat of the same picture. Pictures
are counted from 0 again. The ring domain is unaffected, but a pending capture
is cancelled. A capture on the first three ring edges after ``core_rst_n``
rises may also be cancelled, frame by frame. Counters restart from zero.

A ring reset alone (``ring_rst_n`` low, at least two ring cycles) returns
every frame, the held configuration, the update flag and any pending capture
to their reset values. The configuration that the core is using does not
change until the next update. The first ring edge at which ``ring_rst_n`` is
high is taken, so a shift, capture or update on it acts.

After a core reset the core loads the held configuration whatever the update
flag says, so an update that was taken while the core was in reset is not
lost. An update or a ring reset that meets this load is not lost either. The
first picture then runs with the configuration held before it or with the one
held after it, never with a mix of the two, and ``s_ref_tready`` still rises
within the 16 cycles. While the ring reset is asserted the core follows the
update flag without loading.

Memory BIST and test
--------------------

``bist_en`` may change only while the core is in reset or idle, and it holds
off both input streams from the core edge that first samples it high. Only
registers sample the pin: both ingresses' ready registers, one register at
the top for its BIST controller and memory clocks, and one in each
partition, all on the same edge. Beats already taken wait in the ingresses
while it is high and are written after the run. A rising edge of
``bist_start`` while ``bist_en`` is high starts all five March C- controllers
together, one in each partition for its three macros and one in the top for
its four. ``bist_done`` rises 10,240
core cycles later, within 16, and stays high until the next start or a core
reset. ``bist_fail`` is valid while ``bist_done`` is high and is 1 if any of
the 16 macros failed. The result of each macro is in the ring frames. The
test note, section "BIST control pins", gives the rules of each pin, among
them an edge during a run, a stop by ``bist_en`` and a core reset.

``test_mode`` holds every macro's enables low, opens every clock gate and
takes each reset straight from its pin. ``scan_en`` selects shift in the scan
flops. Chain ``c`` runs through the top's segment ``c`` and then segment
``c mod 4`` of partition ``c / 4``.

Partition interface
-------------------

The top drives each partition through a retiming register on every signal,
and the partition registers every port within its boundary. Flow control is by
credits, so no ready signal crosses the boundary within a cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - core clock, reset released by the top's synchronizer
   * - ``ring_*``
     - 
     - 
     - as at the top, with ``ring_si`` and ``ring_so`` chained
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chain segments 0 to 3
   * - ``scan_en``, ``test_mode``, ``bist_en``
     - in
     - 1 each
     - as at the top
   * - ``bist_start``
     - in
     - 1
     - high for one cycle for each start that the top takes
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - this partition's controller
   * - ``bc_data``
     - in
     - 128
     - strip row, reference in 63:0, background in 127:64
   * - ``bc_slot``
     - in
     - 3
     - strip number modulo 8
   * - ``bc_valid``
     - in
     - 1
     - a row of this partition's window
   * - ``blk_data``
     - in
     - 32
     - two current differences, pixel ``2w`` in 15:0 and ``2w+1`` in 31:16,
       each a 9-bit signed value sign-extended to 16 bits
   * - ``blk_addr``
     - in
     - 7
     - word ``w`` of the block, row ``w/8``
   * - ``blk_valid``
     - in
     - 1
     - a block word
   * - ``cmd_row``, ``cmd_width``, ``cmd_lambda``, ``cmd_picture``
     - in
     - 7, 7, 4, 8
     - MB row, width, lambda and picture number of an assigned row
   * - ``cmd_valid``
     - in
     - 1
     - a row assignment
   * - ``sts_slot_release``
     - out
     - 1
     - one window slot released, in strip order
   * - ``sts_buffer_release``
     - out
     - 1
     - one current-difference buffer released
   * - ``sts_cmd_taken``
     - out
     - 1
     - the held row assignment became active
   * - ``sts_searching``
     - out
     - 1
     - the partition loads window rows
   * - ``out_data``
     - out
     - 64
     - a record, or half a prediction row (pixels 0 to 7, then 8 to 15)
   * - ``out_kind``
     - out
     - 1
     - 1 for a record word, 0 for a prediction word
   * - ``out_valid``
     - out
     - 1
     - an output word
   * - ``out_credit``
     - in
     - 1
     - the top freed one word of this partition's output buffer

Credits
   The top keeps four counts for each partition: window slots (8 after
   reset), current buffers (2), row assignments (1) and output words (the
   partition keeps this one, 4 after reset). A strip is broadcast only when
   every partition of the band has a slot, and takes one from each. A release
   in the same cycle counts first. The first strip of a band waits until
   every partition of the band has all eight slots, because strip ``-2``
   always goes to slot 6, which the last MB of the band before may still
   read. A block transfer starts only when the
   partition has a buffer, and a row assignment is sent only when it has one.
   The partition sends an output word only with a credit.

Strip broadcast
   The partitions with a row in the band receive every strip of the band in
   order, and get their row assignments together with the first strip of
   the band. ``bc_valid`` of partition ``p`` is high for strip rows ``16p`` to
   ``16p+30``, which are window rows 0 to 30 of slot ``bc_slot``. No row is
   sent in the cycle after a row with ``bc_valid`` high at a partition that
   reports ``sts_searching``, and otherwise at most one row is sent a cycle.
   A partition raises ``sts_searching`` at least 6 cycles before its first
   row load, so a broadcast row never meets more than every other cycle of
   row loads. A partition never stalls the broadcast.

Block transfer
   Words of one block go out at most one every other cycle, in address
   order, the blocks of a partition in MB order.

Slot release
   A slot is released only after the last prediction read of the last MB
   that uses its strip. MB ``x`` uses strips ``2x-2`` to ``2x+3``, so the
   prediction of MB ``x`` releases strips ``2x-2`` and ``2x-1``, and that of
   the last MB of a row releases its six.

Window port order
   Each window SRAM port serves, in a cycle, a strip write first, then a row
   load, then a prediction read. Both windows are accessed in lockstep at one
   address.

Current store port order
   The current-difference SRAM serves a search read before a block write. A
   block word that meets a read waits one cycle in a holding register, which
   is always free again before the next word arrives.

Top memory ports
   The strip buffer pair serves a broadcast read before an ingress write. A
   block staging serves a transfer read before an ingress write.
