Release 2.0, first synthesis, placement and full pass
=====================================================

Release 2.0 is the 32-column grade. This record covers its first synthesis,
its first placement and the first full pass of both levels through routing,
GDS and ``signoff run`` in every mode, with the project's checks. Each
figure names the commit and run that gave it. The build ran on one machine
with eight threads for the flow and four for each sign-off run.

First synthesis
---------------

The merged sources with ``COLUMNS`` at 32 (commit b55c5fe) went through the
project's synthesis script at the slow corner with the flow SDC.

.. list-table:: First synthesis at 32 columns (b55c5fe)
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell and macro area, um2
     - worst slack before repair, ns
   * - partition
     - 19,868
     - 4,391
     - 595,306
     - -0.59
   * - top
     - 7,956
     - 3,697
     - 508,062
     - -

The partition's worst synthesis path is ``blk_valid`` to the block port
registers through a chain of inverters that the estimate sizes for fan-out
alone. It is gone after placement and repair. ``make unit-counts``
synthesizes the partition again with every module kept, at 16 and at 32
columns, and counts standard cells by unit:

.. code-block:: text

   unit                    cells 16    flops 16    cells 32    flops 32
   search_column              3,044         576       6,100       1,152
   compare_tree               1,744         174       3,325         287
   row_registers              1,867         558       2,836         846
   prediction_unit            1,558         345       1,553         345
   output_port                1,189         205       1,185         205
   window_store               1,052         402       1,046         402
   total                     14,261       3,417      19,931       4,391

The columns and the compare tree double and the row registers grow from 31
to 47 positions. Every other unit keeps its size.

The outlines come from this synthesis by the project's rule
(``make outline-derivation``, commit add4eee): the partition 1,392.0 by
926.1 um (core 1,382.4 by 918.54 um at 51.90%), the top 3,364.0 by 2,117.2
um.

Bench at 32 columns
-------------------

Release 1.2's bench (its patch merged at 05b16e1) passed ten of its twelve runs at
32 columns. The two others, ``lambda`` and ``late_partition``, assumed the
16-column MB time, and 294851f rewrote their scenarios: the ring steps now
wait for events seen at the ports, and the held output waits a quarter of a
search taken from the model. No expectation and no other run changed. All
twelve runs pass at 32 columns (``mb_cycles`` 4,415, band start 906) and at
16 columns on release 1.2's function in a copy (8,498 and 900). Its diff
against release 1.2's bench, ``git diff 05b16e1 294851f -- tb/``:

.. code-block:: diff

   diff --git a/tb/tb_motion_search.sv b/tb/tb_motion_search.sv
   index f236b05..1826615 100644
   --- a/tb/tb_motion_search.sv
   +++ b/tb/tb_motion_search.sv
   @@ -475,13 +475,18 @@ module tb_motion_search;
        ring_idle(3);
      endtask
    
   -  task automatic configure(int width, int height, int lambda);
   +  // the frame alone, which the core takes at the next update
   +  task automatic write_settings(int width, int height, int lambda);
        ring_bits_t bits;
        @(negedge ring_clk);
        held_width = width;
        held_height = height;
        held_lambda = lambda;
        ring_shift_bits(held_frame_bits(), bits);
   +  endtask
   +
   +  task automatic configure(int width, int height, int lambda);
   +    write_settings(width, height, lambda);
        ring_update_settings();
        core_width = width;
        core_height = height;
   @@ -992,19 +997,24 @@ module tb_motion_search;
      endtask
    
      task automatic test_held();
   +    picture image;
        ring_bits_t earlier;
        ring_bits_t bits;
        real start_ns;
        longint window;
        longint grown;
   -    longint held;
   +    longint block_end;
   +    longint released;
    
        // m_out_ held once a partition has only the last prediction words of the first MB of its row left, in
        // its buffer in the top, and through its next search end, so that the record of its second MB meets
        // no credit and leaves later from the prediction unit's own copy
        configure(2, 4, 5);
        for (int target = 0; target < PARTITIONS; target++) begin
   -      start_picture(new_picture(FILL_RANDOM));
   +      image = new_picture(FILL_RANDOM);
   +      cur_hold_at = cur_taken + longint'(stimulus::block_start(image, 1, target));
   +      block_end = cur_hold_at + longint'(BEATS_PER_BLOCK);
   +      start_picture(image);
          start_picture(new_picture(FILL_RANDOM));
          // the hold is set between the edges, so that no further beat is taken
          do begin
   @@ -1012,20 +1022,19 @@ module tb_motion_search;
            #(period_ns / 4.0);
          end while (first_mb_beats_left(target) > BUFFER_BEATS || first_mb_beats_left(target) == 0);
          out_hold = 1'b1;
   -      held = cycle;
   -      start_ns = $realtime;
    
   -      // while the second MB is searched the partition has no word to send, so output_wait stands still.
   -      // Both captures fall in the hold, and the second read shifts out after it
   +      // until the record of its second MB the partition has no word to send, so output_wait stands still.
   +      // Two ring reads take longer than a search at 32 columns, so s_cur_ keeps back the block of that MB
   +      // until the first read is done, and the second capture falls a quarter of a search after the block
   +      ring_read(earlier);
   +      cur_hold_at = -1;
   +      while (cur_taken < block_end) @(negedge core_clk);
   +      released = cycle;
   +      core_cycles(search_cycles_per_mb(COLUMNS) / 4);
          fork
   +        ring_read(bits);
            begin
   -          ring_read(earlier);
   -          ring_read(bits);
   -        end
   -        begin
   -          while (cycle - held < longint'(search_cycles_per_mb(COLUMNS)) + 1000 ||
   -                 last_capture_ns - start_ns < real'(RING_BITS) * RING_PERIOD_NS)
   -            core_cycles(100);
   +          while (cycle - released < longint'(search_cycles_per_mb(COLUMNS)) + 1000) core_cycles(100);
              progress_cycle = cycle;
              out_hold = 1'b0;
            end
   @@ -1137,22 +1146,31 @@ module tb_motion_search;
        end
      endtask
    
   -  // an update from lambda 2 to 6 while the first picture is searched, which keeps lambda 2
   +  // an update from lambda 2 to 6 while the first picture is searched, which keeps lambda 2. A ring write
   +  // takes longer than the first MB of row 1 at 32 columns, so the frame goes in before the picture and
   +  // only its update waits for the picture's first beat on s_ref_
      task automatic bias_update();
        picture image;
        bias_case_t cases [$];
   -    int lambdas [2] = '{2, 6};
        int started;
        clear_records();
   -    foreach (lambdas[phase]) begin
   -      configure(2, 2, lambdas[phase]);
   -      if (phase == 1 && records_seen[1] != 0) fail("the update of lambda was loaded after the first record of row 1");
   -      image = stimulus::bias_picture(BIAS_UPDATE, lambdas[phase], cases);
   -      check_cases(image, cases);
   -      started = ref_pictures;
   -      start_picture(image);
   -      while (ref_pictures == started) @(negedge core_clk);
   -    end
   +    configure(2, 2, 2);
   +    image = stimulus::bias_picture(BIAS_UPDATE, 2, cases);
   +    check_cases(image, cases);
   +    write_settings(2, 2, 6);
   +    started = ref_pictures;
   +    start_picture(image);
   +    while (ref_pictures == started) @(negedge core_clk);
   +
   +    @(negedge ring_clk);
   +    ring_update_settings();
   +    core_lambda = held_lambda;
   +    if (records_seen[1] != 0) fail("the update of lambda was loaded after the first record of row 1");
   +    image = stimulus::bias_picture(BIAS_UPDATE, 6, cases);
   +    check_cases(image, cases);
   +    started = ref_pictures;
   +    start_picture(image);
   +    while (ref_pictures == started) @(negedge core_clk);
        wait_done();
      endtask
    


First placement
---------------

The first placement at b55c5fe, before spare cells and hold classes, read
from ``make report-search_partition`` and ``report-motion_search``:

.. list-table:: First placement (b55c5fe), slow corner, ideal clocks
   :header-rows: 1

   * - figure
     - partition
     - top
   * - placed cells
     - 22,546
     - 12,730
   * - utilization
     - 53.2%
     - 82.3% (with the partitions)
   * - worst setup slack, ns
     - +1.034
     - +0.467
   * - pixel channel, cell density before the tree
     - 45.7% over 794.5 by 671.0 um
     - -
   * - capture flops from their ``A_DOUT`` pin
     - 160 outputs, none over 50 um, longest 26 um
     - -

Both levels are within 5% of the period at placement, so no RTL change was
called for. ``make record-latency`` at 32 columns gave 8 cycles with one
partition searching and with all four, and 9 to 11 with records meeting at a
copy of the merger (bound 11), before the placement was judged.

Density in the pixel channel by 99 um bins from west to east is 4%, 25%,
54%, 57%, 59%, 53%, 56% and 58%. The capture flops stand at their pins along
the whole channel, but the columns, the row registers and the tree's first
stages gather toward the channel's mouth at the east, where they meet the
rest of the tree and the control. The west end holds little but the capture
flops and their subtractors. The channel is routable, 549 nets leave it
against 3,194 horizontal tracks at its mouth.

The picture shows the partition placed in the full pass below, with the
spare cells, which is the same floorplan.

.. image:: release_2_0_partition_placed.png
   :alt: placed partition at 32 columns

Layout changes before the full pass
-----------------------------------

Three changes were made after the first placement, each in its own commit.

Spare cells (f68b8bd).
   29 groups in the partition and 19 at the top, each of eight spare cells
   and a tie-low and tie-high pair, spread over the core after global
   placement.

Hold margins by class (3bc4532, dc65e78).
   ``make hold-correlation`` timed every hold endpoint of release 1.1's
   routed layouts on the flow's extraction and on sign-off's. On the
   endpoints within 0.3 ns of their hold, the flow was optimistic by at most
   0.013 ns on scan connections, 0.039 ns on SRAM inputs, 0.041 ns on ports
   and 0.048 ns on the rest, all at the top's fast corner. The margins are
   0.02, 0.04, 0.05 and 0.05 ns, in place of 0.1 ns and the top's 0.2 ns
   scan margin.

The top's broadcast lane (3e2f50b).
   The top's first global route at 32 columns overflowed on 19 gcell edges
   (vertical, Metal2, Metal4 and TopMetal1), all in the broadcast lane
   between the strip buffers and the cluster, beside the lower strip buffer
   and at the gap between the buffers. The cluster is 160 um taller than in
   release 1.2, so the lane's vertical wires run further. The lane was
   widened from 90 to 110 um, taken from the ingress lane at the west edge,
   which had spare tracks. The first route then ended at 5 tracks on 5
   edges, 4 of them still in the lane, and the stage's repairs left 3 edges
   over the adjusted capacity, each with free tracks. Detailed routing is
   clean at both widths.

Full pass
---------

The full pass built both levels from the RTL to GDS with the design files
of dc65e78 (``make gds-search_partition gds-motion_search``), and ran the
sign-off command and the project's checks at 247111c, whose design,
constraint, flow and sign-off files are those of dc65e78. Each whole run used
four threads, and took about 2,470 s at the partition and 1,560 s at the top. The partition's first whole run passed
28 checks and failed only ``record``, because ``runs/signoff.csv`` still held
release 1.2's 16-column figures (columns, MB cycles, areas, cells, power).
The partition was then run again whole with ``--record`` on the same
layout, and the top once with ``--record`` after it, since the top's
``levels``, ``power``, ``ir``, ``drc`` and ``lvs`` read the partition's
report.

.. code-block:: text

   SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: First full pass, sign-off figures
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow corner, func and bist
     - +0.679 ns, ``u_tree.value1[51]`` to ``u_tree.value2[0]``
     - +0.035 ns, ``u_march_bist.element[0]`` to the lockup latch ``scan_lockup_6_0``
   * - hold slack, fast corner
     - +0.069 ns (func), +0.069 ns (shift)
     - +0.021 ns at ``A_DIN[49]`` of the background strip buffer (func), +0.105 ns (shift)
   * - output setup, slow corner
     - +1.654 ns
     - +0.236 ns at ``m_out_tdata[103]``
   * - placed cells, of them spare
     - 24,947, 290
     - 16,826, 190
   * - clock skew, latency (slow)
     - 0.318 ns, 1.540 ns
     - -
   * - power on the workload, typical corner
     - 26.0 mW
     - 113.0 mW, the partitions by their views
   * - static IR drop
     - 0.022%
     - 0.271% (estimate, partitions by Liberty)
   * - DRC markers, LVS
     - 0 with the kit's extra rules, clean
     - 0 with the kit's main rules, clean
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 90%, 80%
     - 97%, 90%
   * - workload, cycles an MB at 32 columns
     - 4,415
     - 4,415 (goal at most 4,608, ``bench_columns`` 32)

The partition's routed report on the flow's extraction gives +0.717 ns of
setup and +0.065 ns of hold. The top's gives -0.013 ns at
``m_out_tdata[103]``, where sign-off's extraction gives +0.236 ns. That
output carries four delay cells for its hold (557 hold cells stand on 141
output ports of the top), so its setup is short although the register is
at the east edge.

Project checks
~~~~~~~~~~~~~~

Every project check passed on the final netlists and the sign-off
extractions. Each ``test-`` target of the simulation checks, the cell
classes, the floorplan check and the hold correlation failed on its planted
fault, as it must. ``make ci`` passed in a fresh clone of d9558d1 with an
empty ``HOME`` in 875 s.

.. list-table:: Project checks of the first full pass
   :header-rows: 1

   * - check
     - result
   * - ``make xprop``
     - no unknown control output 400 cycles after reset, on RTL, synthesis and layout netlists
   * - ``make record-latency``
     - 8 cycles with one partition and with four, at most 11 with records meeting
   * - ``make scan-shift``
     - 16 chains of 1,326 to 1,330 flops (0.3%), 256 bits through each
   * - ``make bist-netlist``
     - March C- on all 16 SRAMs in 10,253 cycles; a stuck bit in partition 2's background window fails it
   * - ``make sram-slack``
     - 1.499 ns (partition, background window output), 1.335 ns (top, block staging 1 output), against 0.714 ns
   * - ``make flat-timing``
     - every mode at both corners; func setup +0.035 ns (slow), hold +0.021 ns (fast), across the boundary +0.331 and +0.268 ns; shift +16.465 and +0.111 ns
   * - ``make delivered-clock``
     - pass at both corners
   * - ``make view-correlation``
     - the views at most 0.041 ns optimistic (``bist_fail``, slow output hold), inputs within 0.012 ns
   * - ``make idle-power``
     - 8.6% of full load (12.6 of 147.3 mW); 873 of 21,396 flops (4.1%) on free-running branches
   * - ``make ir-split``
     - partition 0.022% of its 1.5% share, top 0.271% of its 1.0% (estimate, partitions by Liberty), 0.293% together of 2.5%
   * - ``make check-floorplan``
     - every rule passes: 51.90% utilization, channels 30.2 and 30.0 um, 16 chains of 231 and 232 top flops and 4 of 1,095 to 1,099 partition flops
   * - ``make equivalence``
     - the partition's netlist after global placement, with scan and spare cells, equal to the RTL

Hold margins on this release's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-correlation`` on the full pass's layouts, over every hold
endpoint, gives the flow's largest optimism below (ns). At the fast corner,
where hold binds, the margins cover every class but the top's scan and rest
classes, whose largest figures (+0.023 at ``u_partition1/scan_in[0]`` and
+0.056 at ``g_partition[2].u_retiming.bc_data[51]``) lie on endpoints with
4.231 and 0.911 ns of hold slack at sign-off. The slow corner's larger
figures lie on endpoints with far more slack.

.. code-block:: text

   level, mode, corner       scan     sram     port     rest
   partition func fast     +0.008   +0.007   +0.005   +0.022
   partition func slow     +0.024   +0.026   +0.020   +0.073
   partition shift fast    +0.008        -   +0.006   +0.028
   top func fast           +0.023   +0.019   +0.038   +0.056
   top func slow           +0.084   +0.060   +0.111   +0.135
   top shift fast          +0.023        -   +0.026   +0.056
   margin                    0.02     0.04     0.05     0.05

Cells by class
~~~~~~~~~~~~~~

.. code-block:: text

   class                          partition      top
   logic from synthesis              18,656    7,365
   repeaters and tree buffers         3,295    4,113
   hold delay cells and buffers         811    2,006
   clock tree                           908    1,447
   antenna diodes                       216       52
   tie cells                            422      868
   port buffers                         289      432
   lockup latches                        24       64
   spare cells                          290      190
   cells of the function             24,657   16,636

The top's hold cells end on flop D pins (1,107), output ports (557) and
SRAM inputs (256). Only 23 stand on scan data inputs, against 1,131 on the
top's scan inputs in release 1.1 with its 0.2 ns shift margin.

Failing or open
~~~~~~~~~~~~~~~

* The top's first global route overflows by 5 tracks on 5 gcell edges, 4 of
  them in the broadcast lane, after the lane was widened to 110 um; the
  requirement is none. Detailed routing is clean.
* The placed size is 116,614 cells against the requirements' estimate of
  about 76,000.
* The hold margins were derived on release 1.1's layouts. On this
  release's the top's scan and rest classes read up to 0.023 and 0.056 ns
  of optimism at the fast corner, above their margins, on endpoints with
  ample slack.
* The 557 hold cells on the top's output ports cost the output setup and
  are not yet explained.
* Not run in this pass: ``make antenna-strict``, ``make handoff``,
  ``make extraction-correlation`` and ``signoff run --release``.

.. image:: release_2_0_top_routed.png
   :alt: routed top at 32 columns
