Test
====

Every flop of the block is a scan flop on one of 16 scan chains, which run
through the top and then through one of the four partitions. The 16 SRAMs
are not on the chains. ``test_mode`` holds their enables low, and a March C-
memory BIST tests them at 140 MHz through their BIST ports. Both are
controlled from pins on the south edge, whose positions are given in the
integration notes, section "Pins".

Scan
----

Chain ``c`` (0 to 15) enters at ``scan_in[c]``, runs through segment ``c`` of
the top and then through segment ``c mod 4`` of partition ``c / 4``, and leaves
at ``scan_out[c]``. Each top segment starts on a ``core_clk`` flop, so the
scan inputs are timed against that clock, and every chain ends on a flop with
a reset, so ``scan_out`` is known after reset. A lockup latch
(``sg13g2_dllrq_1``) stands wherever a chain passes to another clock branch,
including the gated branches of ``core_clk``, and in front of the partition
at the end of every top segment. The latch is open while the clock of the
flop before it is low, so it holds that flop's bit for the half cycle by
which the next branch may be late. No chain inverts its data.

Shift procedure
   The tester drives one clock into both ``core_clk`` and ``ring_clk``, in
   phase, at up to 25 MHz. The pins are held as in the table below for the
   whole load and unload. A bit driven on ``scan_in[c]`` after a falling edge
   is seen on ``scan_out[c]`` after as many rising edges as the chain has
   flops, so a full load takes as many cycles as the longest chain. In test
   mode every clock gate is open, no macro is enabled and every reset comes
   straight from its pin, so a reset pin held low clears the flops behind it
   during shift.

.. list-table:: Pins during shift
   :header-rows: 1

   * - pin
     - value
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``core_clk``, ``ring_clk``
     - one tester clock on both, in phase, 40 ns or longer
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
   * - ``bist_en``, ``bist_start``
     - 0
   * - ``scan_in[15:0]``
     - changed after the falling edge
   * - ``scan_out[15:0]``
     - sampled before the rising edge
   * - stream, ring and ``m_out_tready`` inputs
     - held, as in the scan-shift check (valid and ring controls 0,
       ``m_out_tready`` 1)

Shift is timed in the sign-off's shift mode, with one clock (``scan_clk``,
40 ns) on both clock ports and 45% of the period for the tester at every
port. Capture (``scan_en`` low with ``test_mode`` high) is not part of the
specification. It has no timing mode in the sign-off, and no test patterns
come with the block.

Test-mode reset run
   The bench's run ``+test=test_mode_reset`` checks the part of test mode
   that the interface specification states and that can be seen outside
   shift: every reset comes straight from its pin. It applies a core reset
   with ``test_mode`` low and then one with ``test_mode`` high, changing
   ``test_mode`` only while ``core_rst_n`` is low, and counts the cycles from
   the release of ``core_rst_n`` to the rise of ``s_ref_tready``. Test mode
   bypasses the top's two-stage synchronizer, so the count must be exactly
   two lower (9 against 11 on the RTL). A ring read in test mode must then
   give four equal partition frames, because the partitions are identical
   and leave reset on the same edge once each local stage is bypassed too.
   The run returns to function through a third reset and checks the frames
   as every other run does.

   Note that the run holds ``scan_en`` low with ``test_mode`` high, which is
   capture, and capture is not specified. The run therefore rests only on the
   reset bypass and on the symmetry of the partitions, and reads no counter
   against its definition. With every clock gate open, both halves of every
   counter are clocked in every cycle in this state, and the snapshot
   follows the counters until the ring node loads it. A change of the
   design's behaviour in capture can therefore fail this run without
   breaking the specification, and the run must then be rewritten.

Chains
   The table gives each chain as the final netlists of make signoff at c240473
   contain it. The lengths are those that the scan-shift check traced. The
   clocks and latches were read from the same netlists by following each chain
   from flop to flop through the scan data inputs (``SCD``), as that check's
   tracer does, and each flop's and latch's clock pin back through the clock
   buffers and gates to its port. The last latch of every top segment feeds
   the partition's pin, and its clock is that of the last top flop, which in
   chain 3 is ``ring_clk``. In the top's final layout this latch stands within
   32 um of the pin in twelve chains, and 0.7 to 3.1 mm from it, over a
   buffered wire, in chains 1, 3, 4 and 7. Each distance is taken along the
   axes from the latch's origin to the pin.

.. include:: generated/scan_chains.rst

Chain ``c`` enters at ``scan_in[c]`` and leaves at ``scan_out[c]`` in every
row. Latch names are instance names of the top's netlist, and the latches
inside a partition carry names of the same form in the partition's netlist.
The four partition instances share one netlist, so their segments are equal.

.. include:: generated/partition_segments.rst

.. list-table:: Scan results (make signoff at c240473)
   :header-rows: 1

   * - run
     - result
   * - scan-shift check (``make scan-shift``) in make signoff at c240473, on
       its final netlists
     - Pass. 256 random bits went through each chain, each chain's delay
       equal to its traced length. The chains hold 1,078 to 1,082 flops,
       0.4% apart, so a full load takes 1,082 shift cycles. All 3,697 scan
       flops of the top and 3,399 of the partition are on a chain.
   * - the check's failure test (``make test-scan-shift``), the scan enable
       of the partition's first scan flop tied low, its steps repeated
       outside make on the netlists of make signoff at c240473, which does
       not run it
     - Fails, as it must, with a mismatch on chains 3, 7, 11 and 15.
   * - shift mode of the top's whole sign-off in make signoff at c240473, on
       the partitions' timing views
     - setup +2.130 ns (slow corner), hold +0.075 ns (fast corner)
   * - shift mode of the partition's whole sign-off in
       make signoff at c240473
     - setup +9.939 ns (slow corner), hold +0.108 ns (fast corner)

The scan-shift check simulates the netlists without delays, so it proves the
connection of every chain but not its timing. Shift across the partition
boundary is also timed flat, with the results in the integration notes,
section "Flat timing".

Memory BIST
-----------

Five March C- controllers test the 16 macros, one in each partition for its
three macros and one in the top for its four. All five start together on a
rising edge of ``bist_start`` while ``bist_en`` is high, and each tests its
macros one after another in the order of the table below.

Each macro takes 2,562 core cycles: one cycle that selects it, the 2,560
accesses of March C-, and one gap cycle. March C- writes 0 upward, then reads
0 and writes 1 upward, reads 1 and writes 0 upward, reads 0 and writes 1
downward, reads 1 and writes 0 downward, and finally reads 0, 10 accesses to
each of the 256 words. The select and gap cycles keep both macro enables low
around every change of ``A_BIST_EN``, as the macro's datasheet requires. A run
stopped by ``bist_en`` keeps the same rule. The controller holds the select
for one cycle after its last access, and the top keeps the clock of each of
its macros running while the macro is selected and for three cycles after, so
the wrappers' test pins are idle before the clock stops. Each
read is compared with the expected word three cycles later, when the wrapper
has captured ``A_DOUT``, and a mismatch sets the macro's result bit.

The partition controllers start two cycles after the top's, behind the top's
retiming register and the partition's input register, and finish their 7,686
cycles well before it. The top's four macros take 10,248 cycles, so the top's
controller sets the length of the run. ``bist_done`` rises on the 10,252nd
core edge after the edge that first samples ``bist_start`` high, which is
within the 16 cycles that the interface specification allows around 10,240.
The cycles in the table are counted from that edge.

.. include:: generated/bist_order.rst

The macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x32_c2_bm_bist``. The places are in the top's coordinates
with the orientation as placed there, so a partition macro's orientation
combines its own with that of its partition (P2 and P3 are placed MX). In
the top, the strip buffers form the eastern and the block stagings the
western macro column of the west column. In every partition the reference
window lies along the partition's outer edge, and the background window and
the current-difference store along its inner edge.

.. list-table:: BIST control pins
   :header-rows: 1

   * - pin
     - behaviour
   * - ``bist_en``
     - It may change only while the core is in reset or idle, from a
       register of the core clock within its budget of 45% of the period,
       which func mode times up to the registers that sample it. Both
       ``tready`` are low from the core edge that first samples it high until
       the edge that first samples it low, and neither changes within the
       cycle in which it changes. Lowering it during a
       run stops every controller with both macro enables low for a cycle on
       either side of the ``A_BIST_EN`` change and ends the run, and
       ``bist_done`` then stays low. A core reset during a run abandons it,
       and its asynchronous clear can change ``A_BIST_EN`` next to an access,
       so the macros' contents are then undefined.
   * - ``bist_start``
     - A rising edge while ``bist_en`` is high starts all five controllers
       and clears the results of the last run. A run lasts from that edge to
       the edge on which ``bist_done`` rises, and an edge during a run is
       ignored. The top decides once for all five controllers and passes the
       start to the partitions through its retiming registers. An edge is
       taken only when ``bist_start`` has been sampled low after the top left
       reset, so it must rise at least 3 core cycles after ``core_rst_n``
       (1 in test mode), and a level held high through a core reset is not an
       edge. It must rise at least 8 core cycles after ``bist_en``.
   * - ``bist_done``
     - Low from the start of a run. It falls on the first core edge after
       the one that first samples ``bist_start`` high. High once all five
       controllers have finished, until the next start or a core reset.
   * - ``bist_fail``
     - The OR of the 16 result bits, held until the next start or a core
       reset. It is valid while ``bist_done`` is high, and it can rise
       earlier, at the first mismatch.

Procedure
   After both resets, with the core idle and no stream beat pending:

   1. Raise ``bist_en``, wait 8 core cycles, as the runs do, and raise
      ``bist_start``.
   2. Wait for ``bist_done``, which rises within 10,240 plus 16 core cycles.
      Read ``bist_fail``.
   3. To find a failing macro, read the ring frames. Raise ``ring_capture``
      for one ring edge with ``ring_shift`` low, keep ``ring_shift`` low on
      the next four ring edges, then shift all 832 bits while shifting the
      held configuration back in (interface specification, section
      "Register ring"). Each macro's result bit is at the stream bit that
      the BIST order table gives.
   4. Lower ``bist_start`` and ``bist_en``.

Ring frames
   After a capture the frames hold a snapshot of each controller's
   ``bist_done`` and result bits. Stream bit ``n`` is the value on
   ``ring_so`` before the ``n+1``-th shift edge, so bit 0 is on ``ring_so``
   before the first one. The frames leave the ring in the order P2, P3, P1,
   P0 and the top. A frame's ``loaded`` bit says that its snapshot was taken
   since the last capture, and a result read from a frame with ``loaded``
   clear is stale.

.. list-table:: BIST fields in the ring stream
   :header-rows: 1

   * - frame
     - stream bits
     - ``loaded``
     - ``bist_done``
     - result bits, in BIST order
   * - P2
     - 0 to 199
     - 0
     - 1
     - 2 to 4
   * - P3
     - 200 to 399
     - 200
     - 201
     - 202 to 204
   * - P1
     - 400 to 599
     - 400
     - 401
     - 402 to 404
   * - P0
     - 600 to 799
     - 600
     - 601
     - 602 to 604
   * - top
     - 800 to 831
     - 824
     - 825
     - 826 to 829

.. list-table:: BIST results (make signoff at c240473, and one unit bench run)
   :header-rows: 1

   * - run
     - result
   * - netlist BIST check (``make bist-netlist``) in make signoff at c240473,
       on its final netlists, with the kit's behavioural SRAM models and no
       delays
     - pass: ``bist_done`` after 10,253 core cycles counted from the one in
       which ``bist_start`` was raised, ``bist_fail`` 0
   * - the same netlists with one bit stuck at 1 (partition 2, background
       window, address 77, bit 13)
     - ``bist_done`` after 10,253 cycles, ``bist_fail`` 1, as expected
   * - the bench's BIST run on the RTL (``+test=bist``), in the top's whole
       sign-off in make signoff at c240473
     - pass: every frame shows ``bist_done`` set and no result bit
   * - the unit bench of the controller and wrapper (``sram_march``), one
       stuck bit in each macro in turn, run alone on the same RTL, because
       make signoff does not run the unit benches
     - pass: 5,128 cycles a run, and only that macro's result bit is set
   * - the bench's run ``+test=bist_fault`` on the RTL, in the sign-off bench
       of both levels and in the simulator
     - pass: ``bist_done`` after 10,253 cycles, ``bist_fail`` 1, and the
       result bits of the six 256x32 macros set in the frames, those of the
       256x64 macros clear

Memory fault run
   The 256x32 macro's model in the bench (``tb/sram_256x32_fault.sv``, named
   as the macro's model in the sign-off configuration of each level) keeps
   the kit's behavioural storage and adds a coupling fault beside it. A write
   that takes bit 21 of word 37 from 1 to 0 sets bit 21 of word 162, which
   then reads 1 until word 162 is written again. March C- finds this fault in
   its final read element alone, because the last falling write of word 37
   (read 1 and write 0, downward) follows the last write of word 162. The
   fault is switched on only by ``+test=bist_fault``, through a variable of
   the bench's stimulus package, and every other run sees the kit's
   behaviour. All six 256x32 macros carry it, so each controller has one
   failing macro. The run checks ``bist_done`` within the specified window,
   ``bist_fail`` high, and the frames: bits 28 and 29 set and 26 and 27 clear
   in the top frame, and bit 4 set and bits 2 and 3 clear in each partition
   frame. The netlist run still uses the kit's model with its planted stuck
   bit.

Stop and restart runs
   The bench's run ``+test=bist`` also raises ``bist_en`` in the cycle in
   which the first beat of a picture is offered with ``s_ref_tready`` high,
   an eighth of a period after the falling edge. Neither ``tready`` may
   change within that cycle, the beat must be transferred at the next edge,
   both ``tready`` must then be low, neither may change within the cycle in
   which ``bist_en`` falls, and the picture must be searched as sent. It does
   so twice: once lowering ``bist_en`` 8 cycles later without a run, and once
   with a whole run in between, on a picture at lambda 0 whose MB (0, 0)
   copies the reference difference at (-16, -8), so that its best candidate
   holds the pixels of the first reference beat. At
   every edge the bench fails a ``tready`` that is high after an edge that
   sampled ``bist_en`` high. It stops one run 500
   cycles in, while the partitions test their macros and the top tests the
   strip buffer, with the first beat of that picture taken as ``bist_en``
   rose and waiting in the ingress, and the picture must then be searched as
   sent. It raises ``bist_en``
   again, and stops another 7,800 cycles in, while only the top's controller
   runs, and sends a picture. The wrappers' assertion on the ``A_BIST_EN``
   rule must stay silent, and a whole run must follow within the specified
   window with ``bist_fail`` low. The run ``+test=bist_fault`` then raises a
   second edge of ``bist_start`` 7,699 edges after the first, when the
   partitions' controllers have finished, and in a further run on the edge
   on which ``bist_done`` rose in the first. In both runs ``bist_done`` must
   rise within the specified window and stay high, and the frames must show
   every controller done with no result bit set.
