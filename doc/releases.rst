Releases
========

Releases of the motion search subsystem are named by commit, and the
repository relies on no tag. A release is rebuilt from its own commit in a
fresh clone with ``build/`` empty, by ``git checkout`` of that commit and
then ``make signoff``. Every file that the rebuild needs stands at that
commit, so nothing is taken from ``main``.

.. list-table:: Releases and how each is rebuilt
   :header-rows: 1

   * - release
     - commit
     - ``COLUMNS``
     - state
     - rebuild
   * - 2.0
     - in progress on ``main``
     - 32
     - not signed off
     - none yet
   * - 1.2
     - 35e851b
     - 16
     - signed off
     - ``make signoff`` builds release 1.1 and then runs the ECO, with the
       patches in ``eco/`` and the ECO configurations in ``signoff/`` that
       exist only at this commit
   * - 1.1
     - c240473
     - 16
     - signed off
     - ``make signoff``
   * - 1.0.1
     - bd70a0d
     - 16
     - signed off
     - ``make signoff``, whose record check compares the run with
       ``runs/signoff.csv`` as committed there
   * - 1.0
     - 17d782e
     - 16
     - both sign-offs passed, one project check missed
     - ``make signoff``

The RTL freeze of releases 1.0 to 1.2 is at commit 6e59023. Any later change
to ``rtl/`` needed a reason from a report, a review or a failing test, none
was made up to release 1.1, and release 1.2 changed the RTL only through its
patches. Release 2.0 changes the RTL and has not reached its own RTL freeze.

Release 2.0
-----------

Release 2.0 is the 32-column grade of the plan, in progress on ``main`` and
not signed off. ``COLUMNS`` is 32, so a pass covers all 32 horizontal
offsets of one ``dy`` and an MB needs half the accumulate cycles of release
1.2. 720p is then searched within the 30 pictures a second of the
requirements, where release 1.2 reaches about 17.7 (plan, section
"Derivations", "720p30").

The function is that of release 1.2. Levels, modules, clocks, modes, port
names and widths, the ring frames, the record layout and the 16 SRAMs do not
change. The layout is made anew from the RTL at both levels, with new
outlines, floorplan, clock trees and routing, and nothing of release 1.2's
databases is reused.

Changes
~~~~~~~

Changes since 35e851b:

* Release 1.2's patches of the RTL, the model, the bench and the
  record-latency check are merged exactly into ``rtl/``, ``model/``,
  ``tb/`` and ``tests/`` (05b16e1), so the zero-vector bias is part of the
  sources of record.
* ``COLUMNS`` is 32 in ``ms_pkg`` (b55c5fe).
* Release 1.2's ECO configurations, patches, make targets and ECO stage are
  removed from ``main`` (5f63bd1), and ``make signoff`` builds and signs off
  the two levels from the RTL alone. They remain at 35e851b.
* The scenarios of ``+test=lambda`` and ``+test=late_partition`` are
  rewritten so that their premise holds at any accepted ``COLUMNS``
  (294851f). The ring steps wait for events seen at the ports, and the held
  output waits a quarter of a search, taken from the model's search time.
  No expectation and no other run changed.
* The outlines are derived from the first synthesis at 32 columns (add4eee),
  and ``make unit-counts`` reports the partition's cells by unit at 16 and
  32 columns.
* Spare cells at both levels, about 1% of the cells (f68b8bd), reported by
  ``make cell-classes`` as a class of their own (integration notes, section
  "Spare cells").
* Hold margins for each class of path (3bc4532) in place of one margin for
  every path (plan, section "Timing budgets", "Hold margins").
* Five faults at the ports and crossings are mended, each with a test that
  fails before the mend: a beat taken as ``bist_en`` rises (fd0dbe4), the
  BIST stop (2fecfd3) and start (19b2bf8), the first configuration load
  after a core reset (11188df) and the band start (661830e). The bench's
  ``bist``, ``bist_fault``, ``core_reset`` and ``workload`` runs carry the
  new tests, and the ring unit bench tears the held configuration around
  the first load. The workload run checks the mean over whole bands at
  ``W`` = 2 and ``W`` = 1.
* The copies of the window pair's capture-flop branch buffer step down a
  size where their leaf clocks them early (863f0ad).
* Release 1.2's ECO files are kept in ``eco/release_1_2/``, as they stand at
  35e851b, where they run (2191893).
* ``bist_en`` is sampled only by registers, all timed at its budget in func
  and in the flow: both ingresses' ready registers, which now drive
  ``tready`` alone, a register at the top ahead of the memory clocks, the
  top's controller and the start decision (bbfc969, 6603565), and the
  partitions' own. The constraints no longer hold it in func or cut it in
  the flow (c54e3b1). The ``bist`` run checks that neither ``tready``
  changes within the cycle in which ``bist_en`` changes.
* Flat timing reads the partition's extraction beneath each instance with
  its coupling capacitance kept, and ``make flat-parasitics`` checks the
  boundary nets' capacitance against the two extractions (a9d6b92).
* A beat taken at the edge that first samples ``bist_en`` high waits in the
  ingress through a BIST run: the strip buffer and the block staging grant
  no ingress write while the top's register of ``bist_en`` is high, while a
  BIST select of their macros is set, or in the cycle after one clears
  (65a382c). The ``bist`` run takes such a beat into a whole run and into a
  stopped one (888d7eb).
* The top's routed ECO repairs hold by class once more, mending only the
  ends under their margin (c12bbcc).

State
~~~~~

.. list-table:: Figures of release 2.0 so far, beside release 1.2
   :header-rows: 1

   * - figure
     - release 1.2, 16 columns
     - release 2.0, 32 columns
     - source
   * - cycles an MB, workload picture
     - 8,498
     - 4,387
     - ``+test=workload``
   * - band-start interval, cycles
     - 900
     - 805
     - ``+test=workload``
   * - mean over whole bands, ``W`` = 2 and ``W`` = 1, cycles an MB
     - not measured
     - 4,542 and 4,949
     - ``+test=workload``
   * - search end to record, cycles
     - 8
     - 8, with one partition and with four searching
     - ``make record-latency``
   * - partition die, um
     - 1,264.80 by 846.72
     - 1,392.0 by 926.1
     - ``flow/search_partition/outline.mk``
   * - top die, um
     - 3,109.60 by 1,958.44
     - 3,364.0 by 2,117.2
     - ``flow/motion_search/outline.mk``
   * - synthesized partition by unit, cells and flops
     - 14,261 and 3,417
     - 19,931 and 4,391
     - ``make unit-counts``

The first synthesis at 32 columns (b55c5fe) gives 19,868 cells and 4,391
flops in a partition, and 7,956 cells and 3,697 flops at the top. All twelve
runs of the bench pass at 32 columns, and at 16 columns on release 1.2's
function in a copy. The first placement of the partition holds 22,546 cells
before the spare cells, 4,391 of them scan flops, at 53.2% utilization, with
a worst setup slack of +1.034 ns at the slow corner on ideal clocks. The
top's first placement holds 12,730 cells with +0.467 ns.

The first full pass (run record "Release 2.0, first synthesis, placement and
full pass") built both levels to GDS with the design files of dc65e78 and
signed them off at 247111c: SIGNOFF PASS on the partition (28 checks, setup
+0.679 ns, hold +0.069 ns) and on the top (30 checks, setup +0.035 ns, hold
+0.021 ns), both recorded, with every project check passing. The RTL is
frozen at b55c5fe with the outlines of add4eee (plan, section
"Derivations", "RTL freeze of release 2.0"), and the five mends above
changed it since.

With the first five mends, both levels were built and signed off by one
``make signoff SIGNOFF_RECORD=--record`` from an empty build at a32f5d1 (run
record "Release 2.0, faults at the ports and crossings mended and laid out
again"). Every project check passed there but ``make view-correlation``,
which read the partition's slow view 0.058 ns optimistic at one output's
hold. The cause was the flat reading, which lost the coupling on the
partition's port nodes, not the view.

With the held ingress writes, the top was laid out again and both levels
were signed off by one ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_CORES=12`` at c12bbcc (run record "Release 2.0, a beat taken as
bist_en rises kept through a BIST run"; 10,643 s, passed): SIGNOFF PASS
on the partition (28 checks, setup +0.748 ns, hold +0.044 ns, the layout of
c54e3b1) and on the top (30 checks, setup 0 ns where a scan lockup latch
borrows 0.026 ns, hold +0.031 ns), both recorded, and every project check
passed.

Open
~~~~

* The top's first global route overflows by 3 tracks on 3 gcell edges, all
  with free tracks (4 on the layout of c54e3b1, 13 on that of a32f5d1).
  Detailed routing is clean. It stands in ``signoff/pending``.
* Placed size, 115,785 cells against the requirements' estimate of about
  76,000 (plan, section "Derivations", "Size"). It stands in
  ``signoff/pending``.
* The top's worst setup in func and bist is 0 ns at the slow corner, a scan
  lockup latch borrowing 0.026 ns on a path that the flow read at
  +0.27 ns; into flip-flops it is +0.171 ns. The difference is not traced.
* 1,815 hold cells at the top (1,282 at c54e3b1), 387 of them on chains to
  its 142 output ports (151 at c54e3b1, 248 at a32f5d1); the cause is not
  traced.
* The hold margins by class rest on release 1.1's layouts. On this layout
  ``make hold-correlation`` reads every class within its margin at the fast
  corner but the top's scan class, 0.030 ns against 0.02 ns at an endpoint
  with 3.742 ns of hold slack.
* The bench has no case that reaches the current ingress's part of the
  held writes, which the interface's idle rule for ``bist_en`` keeps out of
  reach, and a mutant that drops the hold's tail cycle is caught only by the
  wrappers' assertion, which the sign-off command's mutant runs leave out.
* The record latency keeps no margin under 8 cycles.
* The bench took 42 s of Verilator time in the last sign-off, over the 40 s
  that the sign-off command advises, which slows its gate-level and mutant
  runs.
* The first configuration load's failing test is the ring unit bench. The
  top bench cannot tear the held configuration from the ports.
* The release: the outlines as goals in the sign-off limits, the hand-off
  and ``signoff run --release``.

Release 1.2
-----------

Release 1.2 is commit 35e851b. It brings the zero-vector bias of the
interface specification, section "Search result", for the encoder's rate
control, as a functional ECO on the routed partition of release 1.1; the
top's layout stays that of release 1.1. ``rtl/``, the bench and the model
stay as at c240473, so that ``make`` rebuilds release 1.1's databases, and
the change of the RTL, the model, the bench and the record-latency check is
kept as patches in ``eco/`` that the build applies to a copy under
``build/eco``. Where the decision sits in the cycle is stated in the plan,
section "Search schedule", and what the ECO changes in the partition's views
in the integration notes, section "Partition views after the ECO".

Changes
~~~~~~~

* The patched RTL is synthesized in the copy, the changed registers' cones
  are found by simulating both synthesized netlists and copied into the
  routed partition by query (472 cells and 18 new scan flops), 212 cells
  left without a load are swept, and the changed nets are routed again.
* Two sign-off configurations, ``signoff/search_partition_eco.toml`` and
  ``signoff/motion_search_eco.toml``, with the same limits and a frozen
  table each.
* The bias cases of the bench run inside ``+test=lambda``; the workload
  prints ``FIGURE zero_bias_mbs``; the record-latency check holds a picture
  whose MBs take the bias.

Sign-off state
~~~~~~~~~~~~~~

The release run, ``make signoff SIGNOFF_RECORD=--record`` in a clean clone
of 35e851b, ended ``signoff: 6872 s, passed``: release 1.1's configurations
passed as before, the partition's ECO configuration passed with 30 checks and
the top's with 31, and every project check passed on the ECO'd design. On
the same build ``signoff run --release`` passed on both ECO configurations
(31 and 32 checks), ``make handoff-eco`` wrote 59 files and ``make
antenna-strict-eco`` found no marker. The run record is `Release 1.2 <../runs/release_1_2.rst>`__.

Rebuild
~~~~~~~

In a fresh clone with ``build/`` empty, ``git checkout 35e851b``, then
``make signoff``. It rebuilds release 1.1 first and then the ECO. The ECO's
patches in ``eco/``, its sign-off configurations, its make targets and its
stage exist only at that commit, since ``main`` no longer holds them.

Release 1.1
-----------

Release 1.1 is commit c240473. It recovers 3,508 placed cells and part of
the power that release 1.0.1 spent around the synthesized logic. The RTL,
the bench, the model, the constraints' margins, the outlines and the port
budgets are those of release 1.0.1. Every attempt, kept or not, is recorded
with its figures in the run record `Release 1.1
<../runs/release_1_1.rst>`__, and the baseline of release 1.0.1 in `Baseline
for release 1.1 <../runs/release_1_1_baseline.rst>`__.

Changes
~~~~~~~

Changes since bd70a0d:

* Memory clocks. The SRAMs' clock pins leave the clock tree before it is
  built and are driven after it from the first tree level of their gated
  branch, or from the gated root where the first level gives no advance
  (one block staging at the top), so that each memory is clocked ahead of
  the registers that drive its inputs. One ``sg13g2_dlygate4sd3_1`` goes on
  each memory input that still misses hold, and placement's hold cells in
  front of the memories are taken out. Hold cells on chains that end on
  memories fell from 683 to 402 a partition and from 512 to 98 at the top,
  and SRAM path slack rose to 1.420 and 1.604 ns. The plan's clocking
  section and a row of the review table record the change.
* Antennas. Before global routing the top copies the antenna values of the
  routed partition's LEF onto the partition's pins, and repair adds a diode
  only where the rule needs one (35 at the top, against 1,198).
* The capture flops of the window pair keep a ``sg13g2_buf_16`` branch
  buffer, after smaller ones failed the top's sign-off or raised power.
* Checks and records. ``make cell-classes`` (placed cells by class, hold and
  tie cells traced to the pins they serve, register distances), ``make
  memory-clocks``, ``make delivered-clock`` among the timing checks, idle
  power by level, and the documents' tables of a run written from the build
  by ``make doc-tables``.

.. list-table:: Placed standard cells by class
   :header-rows: 1

   * - class
     - top, 1.0.1
     - top, 1.1
     - partition, 1.0.1
     - partition, 1.1
     - all, 1.0.1
     - all, 1.1
   * - logic from synthesis
     - 7,227
     - 7,335
     - 13,157
     - 13,169
     - 59,855
     - 60,011
   * - repeaters and tree buffers
     - 4,047
     - 3,868
     - 2,176
     - 2,145
     - 12,751
     - 12,448
   * - hold delay cells and buffers
     - 3,519
     - 2,827
     - 1,016
     - 717
     - 7,583
     - 5,695
   * - clock tree
     - 1,280
     - 1,308
     - 664
     - 666
     - 3,936
     - 3,972
   * - antenna diodes
     - 1,198
     - 35
     - 216
     - 216
     - 2,062
     - 899
   * - tie cells
     - 856
     - 856
     - 423
     - 423
     - 2,548
     - 2,548
   * - port buffers
     - 428
     - 429
     - 288
     - 288
     - 1,580
     - 1,581
   * - cells remapped by the ECO
     - 583
     - 272
     - 16
     - 7
     - 647
     - 300
   * - lockup latches
     - 64
     - 64
     - 24
     - 24
     - 160
     - 160
   * - all standard cells
     - 19,202
     - 16,994
     - 17,980
     - 17,655
     - 91,122
     - 87,614

.. list-table:: Power, mW (typical, workload windows)
   :header-rows: 1

   * - level
     - load, 1.0.1
     - load, 1.1
     - idle, 1.0.1
     - idle, 1.1
   * - top, own standard cells
     - 8.024
     - 7.718
     - 6.999
     - 6.701
   * - each partition, standard cells
     - 23.50 to 23.55
     - 23.89 to 23.93
     - 1.302 to 1.303
     - 1.327 to 1.328
   * - all standard cells
     - 102.154
     - 103.390
     - 12.210
     - 12.012

Sign-off state
~~~~~~~~~~~~~~

The release run, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone
of c240473 with ``build/`` empty, gave SIGNOFF PASS at both levels (the
partition with 29 checks passed, the top with 30), and every project check
passed, flat timing across both levels in every mode at both corners among
them. On the same build ``signoff run --release`` gave SIGNOFF PASS on the
partition (30 checks) and on the top (31 checks), ``make antenna-strict``
found no marker and ``make handoff`` wrote the 59 files of the hand-off. Of
its own targets the release meets those of timing and the antenna checks.
It misses the cell count, the partition's power and the top's global-route
overflow.

Closed at release 1.1 are the specification and the review table, the
reference model and the self-checking bench, ``COLUMNS`` set to 16 from the
first synthesis, RTL freeze, outlines frozen as fixed numbers in the
floorplan settings, both levels to GDS, SIGNOFF PASS at both levels in one
clean run, flat timing in every mode at both corners, the views one corner a
session from sign-off's extraction, within 0.027 ns of flat timing, the
flow's extraction within 0.06 ns of sign-off's (run record `Extraction
correlation <../runs/extraction_correlation.rst>`__), the top's ECO margin
derived from that table (0.1 ns), idle power, IR split, SRAM slack, memory
BIST and scan on the netlists, the stricter boundary antenna deck (no marker
on the final top GDS), the hand-off views with the flat-timed design, the
document tables written from the release run by ``make doc-tables``, and CI
(``.ci/run`` passed in a fresh clone of commit c240473 with an empty
``HOME``, 592 s).

Open
~~~~

* Placed cells 87,614 against release 1.1's 84,000 and the requirements'
  about 76,000. Three classes hold most of the rest, each at a rule that
  stays:

  * 5,695 hold cells, 1,131 of them on the top's scan inputs, where the
    connection from one flop to the next missed the flow's shift hold
    margin of 0.2 ns by a median 0.017 ns on release 1.0.1's netlist
  * a tie cell on each memory mask pin (1,664 in all), which the clock tree
    step's repair gives back to every pin when ties are shared
  * 12,448 repeaters and tree buffers
* Power of each partition 1.7% above release 1.0.1 at full load and 1.9%
  in idle, all of it in the clock tree. At full load 0.20 mW lies in the
  gated tree, built again without the memories, 0.13 mW in the capture
  flops' copied ``sg13g2_buf_16`` branch buffers and 0.05 mW in the memory
  clock buffers, and in idle 0.023 mW in the free-running tree. A
  ``sg13g2_buf_4`` branch buffer brought the load under release 1.0.1, but
  the top then failed its sign-off by 5 ps of port register skew and
  0.055 ns of slew. The top draws less in both windows, and the whole
  design 1.6% less in idle.
* Global-route overflow at the top, 27 tracks, in the broadcast lane beside
  the strip buffers' data pins and at the south mouth of the channel
  between partitions 2 and 3, where supply via stacks cross the busiest
  rows. Detailed routing leaves no violation. A wider lane, one-cut via
  stacks, a whole route of the final netlist and straps moved off the
  partition's edge left 8 to 66 tracks.
* Scan-input hold cells at the top, 1,131 against the aim of 200 (above).
* 11 mutants survive the bench, 8 at the partition (7, 13, 21, 91, 94, 97,
  104, 107) and 3 at the top (5, 90, 101). Their analysis is in the run
  record `First closing run <../runs/first_closing_run.rst>`__. Most change
  only timing that the specification leaves free, or are equivalent in the
  top's context by argument, not by proof. Partition 13 needs 2\ :sup:`27`
  cycles, and why top 90 does no harm was not traced. The design was not
  changed for any of them.
* The record latency is 8 cycles against the limit of 8 without merger
  contention, with no margin (below).

Known weaknesses
~~~~~~~~~~~~~~~~

* The bench asserts each reset twice at power-on. The simulator's flop
  models clear on an edge, and the internal synchronized resets that start
  asserted give the flops behind closed clock gates none. Gate simulation
  from random starts passes so, but it would not catch a design that relied
  on a reset edge.
* The record latency has no margin under the 8-cycle limit. Records of
  different partitions never met at the merger through the design's ports
  (a strip reaches each partition 16 rows after the one before), so the
  contended figures come from a copy of the merger driven alone, added to
  the 6 cycles measured from search end to the merger's input. After a long
  stall of ``m_out_tready`` a record also waits behind its own partition's
  queued prediction beats, which the interface specification states and no
  check measures.
* The sign-off configurations simulate the 256x32 SRAM through a bench
  model (``tb/sram_256x32_fault.sv``) that wraps the kit's behavioural
  storage and adds a coupling fault, switched on only by
  ``+test=bist_fault``. Every other run sees the kit's behaviour, but not
  through the kit's own top-level model file. The fault sits in all six
  256x32 macros at once, and a single failing macro is tested only by the
  unit bench.
* ``+test=test_mode_reset`` holds ``scan_en`` low with ``test_mode`` high,
  which is capture, and capture is not specified. The run reads no counter
  against its definition, only the four partitions' frames against each
  other and the reset-to-ready count, but a change of the design's
  behaviour in capture could fail it without breaking the specification.
* The port registers do not stand where the specification's timing budget
  places them. The partition's bus input registers lie a median 548 um from
  their pins (the budget assumes about 50 um), and 261 of the top's 1,080
  bus retiming registers lie more than 400 um from their partition pin.
  Fixing the partition's port registers at their pins added 323 cells and
  took 0.15 ns of setup, so it was dropped. Timing closes at both levels
  and flat, with the measured wires (the partition budgets).
* The partition budget bounds the hold arcs of the partition's inputs by
  its early insertion delay less 0.05 ns. Since the SRAMs are clocked ahead
  of the registers, that early arc comes from the SRAM clock pins, and the
  timing views of c240473 exceed the bound at ``bc_data[47]`` at the slow
  corner and at 73 inputs at the fast, by up to 0.023 ns. Every arc lies
  within the bound of the late arc, and neither the top's sign-off nor flat
  timing finds a hold violation, but the budget was not derived again (the
  partition budgets).
* In 4 of the 16 chains the last lockup latch of the top segment lies 0.7
  to 3.1 mm from the partition pin it feeds. Shift timing passes.
* The strip buffers are clocked 1.23 to 1.35 ns ahead of the registers
  that drive their inputs at the slow corner, against 0.33 to 0.57 ns at
  the other memories (``make memory-clocks``). Their clock arrives 3.10 ns
  after the edge at the clock pin, and that of the registers 4.32 to
  4.45 ns. Their input setup keeps 3.77 ns and the SRAM slack check passes,
  but why the first level of their branch comes so early was not traced.
* In shift, flat timing cuts hold at the D pins of scan flops whose SCE the
  timer finds at 1, since shift does not sample D. Capture cycles, which no
  mode of the block times, should pulse one clock port at a time.
* The top's IR figure and its power count the partitions only through their
  Liberty.
* ``make test-doc-tables`` at c240473 planted two of its faults by the
  figures of release 1.0.1 and so failed on the release 1.1 build. Commit
  72a69db plants them whatever the figures are.
* The locked cell budgets (32,000 partition, 24,000 top) are twice the
  requirements' estimates of 16,000 and 12,000. ``COLUMNS`` was sized
  against 16,000.

Rebuild
~~~~~~~

In a fresh clone with ``build/`` empty, ``git checkout c240473``, then
``make signoff``. The release's figures are those that its run recorded in
``runs/signoff.csv`` (committed in 154713e) and the run record `Release 1.1
<../runs/release_1_1.rst>`__. ``signoff run --release`` on each level in a
folder of its own, ``make handoff``, ``make antenna-strict``, ``make
cell-classes`` and ``make memory-clocks`` then run on the same build.

Release 1.0.1
-------------

Release 1.0.1 is commit bd70a0d. It puts the hand-off on one signed-off run.
The budgets, the integration notes, the test note and the hand-off note give
the figures of its release run (run record `Release 1.0.1 run
<../runs/release_1_0_1.rst>`__), whose layouts, netlists, extraction and
timing reports equal those of a clean run of 6171a96, and whose recorded
figures equal those of 9142747. The design, its constraints and its layout
scripts are those of 9142747. At bd70a0d the notes' tables name the run of
6171a96 that they were read from. Commit 08f7b3e names the release run
instead, and changes nothing else.

Changes since 9142747:

* The bench. ``+test=bist_fault`` (March C- on a coupling fault that only
  its last element finds, with ``bist_fail`` and each macro's result bit in
  the ring frames checked) and ``+test=test_mode_reset`` (the reset bypass
  of test mode), which kill the top's mutants 2 and 99, with the 256x32 SRAM
  simulated in both sign-off configurations through a bench model around
  the kit's storage.
* ``make handoff``. The manifest covers every file (59), and the sessions
  that write the top's views work outside the hand-off folder.
* Documents. The plan's reset synchronizer (two stages in each partition),
  the hand-off notes' figures, and releases named by commit.

Its clean ``make signoff`` passed at both levels, with every project check
passing, and ``signoff run --release`` passed at both levels. Its figures
are those of the run record: 91,122 placed cells, setup +0.715 and
+0.107 ns at the partition and the top, and the power of the release 1.1
table above.

Release 1.0.1 is rebuilt in a fresh clone with ``build/`` empty by ``git
checkout bd70a0d``, then ``make signoff``, whose record check compares the
run's figures with ``runs/signoff.csv`` as committed there, then ``signoff
run --release`` on each level in a folder of its own, ``make handoff`` and
``make antenna-strict``. A clean ``make signoff`` of bd70a0d, run beside
release 1.1 to split the partitions' power, ended ``signoff: 4240 s,
passed``, with SIGNOFF PASS at both levels and the record check passing at
both, and gave the same 102.154 and 12.210 mW.

Release 1.0
-----------

Release 1.0 is commit 17d782e. Its clean ``make signoff`` passed both
sign-offs, but it missed one project check. The view correlation failed by
1 ps, the partition's slow view being 0.051 ns optimistic in input setup at
``bc_data[64]`` against the limit of 0.05 ns (run record `First closing run
<../runs/first_closing_run.rst>`__). It is rebuilt in a fresh clone with
``build/`` empty by ``git checkout 17d782e``, then ``make signoff``.

Commit 9142747 closes that miss. Its clean ``make signoff`` passes every
check, ``signoff run --release`` passes at both levels, and ``make handoff``
built the hand-off from it (48 files, and the flat-timed design's run script
gives exactly the figures of ``make flat-timing``). The hand-off contains
for both levels the GDS (the top merged with the partition's final GDS and
the SRAMs), LEF, Liberty at three corners, the routed netlist, sign-off SPEF
at three corners, the constraints of every mode, the flat-timed design with
its run script, and a manifest (the hand-off note).
