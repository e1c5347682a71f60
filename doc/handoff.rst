Hand-off
========

Chip integration receives the top, ``motion_search``, as one hard block with
the four partitions and all 16 SRAMs merged into its GDS, and the partition,
``search_partition``, for flat timing. ``make handoff``, run after ``make
signoff``, collects the views into ``build/handoff/`` and writes
``manifest.txt`` with the SHA-256 of every file in it. It fails if any file
is older than the final database that it describes, or if the top's GDS is
older than the partition's. Run after make signoff at c240473, it writes a
manifest of 59 files. The sessions that write the top's views keep their
database and logs outside the hand-off, in
``build/motion_search/handoff_views/``.

Views
-----

.. list-table:: Views (``make handoff`` after make signoff at c240473)
   :header-rows: 1

   * - file
     - content
   * - ``motion_search/motion_search.gds``
     - the routed top, merged with the partition's final GDS, the cells and
       the SRAMs
   * - ``motion_search/motion_search.lef``
     - the top's abstract: outline, pins and obstructions
   * - ``motion_search/motion_search_{fast,typ,slow}.lib``
     - the top's timing views, one corner a session, written from the
       sign-off extraction at that corner, with the partitions' timing views
   * - ``motion_search/motion_search.v``
     - the routed netlist as sign-off exported it, with the antenna diodes,
       and the partitions as instances of ``search_partition``
   * - ``motion_search/spef/``
     - the sign-off extraction at the slow, typical and fast corners
   * - ``motion_search/sdc/``
     - ``func.sdc``, ``bist.sdc`` and ``shift.sdc`` with every value resolved
       on the signed-off netlist, and under ``source/`` the constraints as
       written. These source the sign-off command's SDC helper, which the
       hand-off does not hold, so only the resolved files can be read
       outside the project.
   * - ``search_partition/...``
     - the same for the partition, with its LEF and timing views as the top
       was built with them, written likewise from the partition's sign-off
       extraction
   * - ``flat/``
     - the assembled flat-timed design (below)

The timing views carry no port drivers, so a driver of the integrator's
choice can be set on them. The partition's views agree with flat timing of
the routed partition within 0.05 ns at every port that
``make view-correlation`` compares, except ``core_rst_n`` and ``scan_in[3]``,
whose paths are bounded only by maximum delays that a view cannot carry. In
make signoff at c240473 the views were at most 0.027 ns optimistic (output
hold at ``out_data[33]``, slow corner).

Supplies are ``VDD`` and ``VSS`` on TopMetal2 straps that run east to west
across the die in pairs 12 um apart, to be fed at both the west and the east
die edge. The partition budgets, the test note and the integration notes
stand beside this document in ``doc/``.

Flat-timed design
-----------------

``flat/`` holds both routed netlists, their sign-off extractions at the slow
and fast corners, the top's three modes, ``flat.sdc`` with the exceptions that
flat timing restates at the partitions' pins, the project's flat timing
script with the procedure that reads the partition's extraction beneath each
instance, its coupling kept, and ``run_flat_timing.sh``. With ``LIBS_SLOW`` and ``LIBS_FAST`` set to
the cell and SRAM Liberty of each corner, the run script links the partition's
netlist into each of the four instances with its own extraction and times
every mode at both corners, one corner a session, as ``make flat-timing``
does. It judges register paths only: the top's port budgets count from its
own registers' mean clock arrival, which the top's sign-off checks.
``make handoff`` runs the script once with the kit's Liberty, and its reports
(``flat_timing_MODE_CORNER.txt``) and logs stay in ``flat/``. After
make signoff at c240473 they give exactly the figures of ``make flat-timing``
in the integration notes, section "Flat timing".

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) one tester clock drives
``core_clk`` and ``ring_clk`` at up to 25 MHz, every reset is taken from its
pin, every clock gate is open and no SRAM is enabled. Chain ``c`` (0 to 15)
enters at ``scan_in[c]``, runs through the top's segment ``c``, a lockup latch
at the partition's pin, then segment ``c mod 4`` of partition ``c / 4``, and
leaves at ``scan_out[c]``. Each chain starts on a flop of ``core_clk`` and
ends on a flop with a reset, so ``scan_out`` is known after reset in every
mode. Lockup latches (``sg13g2_dllrq_1``) stand wherever a chain changes clock
branch. The test note gives the chain lengths and the procedure.

Memory test
-----------

With ``bist_en`` high, a rising edge of ``bist_start`` starts the five March
C- controllers together. Each partition's controller tests its reference
window, background window and current difference store, and the top's
controller tests the reference and background strip buffers and both block
stagings. ``bist_done`` rises when all five have finished, and ``bist_fail``
is then 1 if any of the 16 macros failed. The order, cycle counts and where
each macro's result is read are in the test note.
