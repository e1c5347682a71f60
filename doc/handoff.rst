Hand-off
========

Chip integration receives the top, ``motion_search``, as one hard block with
the four partitions and all 16 SRAMs merged into its GDS, and the partition,
``search_partition``, for flat timing. ``make handoff``, run after
``make signoff``, collects the views into ``build/handoff/`` and writes a
manifest with the SHA-256 of every file.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``motion_search/motion_search.gds``
     - the routed top, merged with the partition's GDS, the cells and the
       SRAMs
   * - ``motion_search/motion_search.lef``
     - the top's abstract: outline, pins and obstructions
   * - ``motion_search/motion_search_{fast,typ,slow}.lib``
     - the top's timing views, one corner a session, written from its
       extracted parasitics with the partitions' timing views
   * - ``motion_search/motion_search.v``
     - the routed netlist, with the partitions as instances of
       ``search_partition``
   * - ``motion_search/spef/``
     - the sign-off extraction at the slow, typical and fast corners
   * - ``motion_search/sdc/``
     - the sign-off constraints, ``func.sdc``, ``bist.sdc`` and ``shift.sdc``,
       with the files that they source
   * - ``search_partition/...``
     - the same for the partition, with its LEF and timing views as the top
       was built with them

The timing views carry no port drivers, so a driver of the integrator's
choice can be set on them. The views of the partition give clock-to-output
arcs up to 0.2 ns later at the fast corner than flat timing of the routed
partition finds, so hold across the partition boundary must be judged flat,
with the partition's netlist and SPEF read for each of its four instances
(``make flat-timing``).

The top's GDS still holds one TopMetal2 spacing marker (rule TM2.bR) in the
channel between the partition rows, and hold across the partition boundary
misses in flat timing; both are open in ``signoff/pending``.

Supplies are ``VDD`` and ``VSS`` on TopMetal2 straps that run east to west
across the die, to be fed at both the west and the east die edge.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) one tester clock drives
``core_clk`` and ``ring_clk`` at up to 25 MHz, every reset is taken from its
pin, every clock gate is open and no SRAM is enabled. Chain ``c`` (0 to 15)
enters at ``scan_in[c]``, runs through the top's segment ``c``, a lockup latch
at the partition's pin, then segment ``c mod 4`` of partition ``c / 4``, and
leaves at ``scan_out[c]``. Each chain starts on a flop of ``core_clk`` and ends
on a flop with a reset, so ``scan_out`` is known after reset in every mode.
Lockup latches (``sg13g2_dllrq_1``) stand wherever a chain changes clock
branch. Each chain holds 1,078 to 1,082 flops: 231 in the top's segment (232
in chain 15) and 847 to 851 in the partition's, so a full load takes 1,082
shift cycles.

Memory test
-----------

With ``bist_en`` high, a rising edge of ``bist_start`` starts the five March
C- controllers together. Each partition's controller tests its reference
window, background window and current difference store, and the top's
controller tests the reference and background strip buffers and both block
stagings. ``bist_done`` rises after 10,240 core cycles (within 16), and
``bist_fail`` is then 1 if any of the 16 macros failed. The result of each
macro is read from the ring frames (section "Register ring" of the
specification).
