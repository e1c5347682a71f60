# Motion search subsystem

This repository holds the background-differential integer motion search
subsystem of an AVS surveillance-profile encoder, in IHP SG13G2 at 140 MHz.
For every 16x16 macroblock it removes the long-term background from the
current block and from the reference at each candidate displacement,
searches 32 by 16 integer offsets with SAD plus a vector cost, and returns a
64-bit vector record and the prediction with the background added back. Four
identical hardened partitions (`search_partition`) each walk one macroblock
row, under a top (`motion_search`) that holds the stream ingress and
differencing, the strip buffers and their broadcast, the row scheduler, the
output merger, the register ring, memory BIST and scan. Each partition has
three SRAMs and the top four, 16 in all.

![Routed top](runs/motion_search_routed.png)

**Status.** Release 1.1 is commit c240473. Its release run, `make signoff
SIGNOFF_RECORD=--record` from a clean clone of that commit with `build/`
empty, gave SIGNOFF PASS at both levels (the partition with 29 checks
passed, the top with 30), and every project check passed, flat timing across
both levels in every mode at both corners among them. On the same build
`signoff run --release` gave SIGNOFF PASS on the partition (30 checks) and
on the top (31 checks), `make antenna-strict` found no marker and `make
handoff` wrote the 59 files of the hand-off. Release 1.1 recovers 3,508
placed cells and part of the power that release 1.0.1 spent around the
synthesized logic; of its own targets it meets those of timing and the
antenna checks, and misses the cell count, the partition's power and the
top's global-route overflow (see Status below).

RTL freeze is declared at commit 6e59023. Any later change to `rtl/` needs a
reason from a report, a review or a failing test; none was made after it.

## Targets

Every figure comes from the release run at commit c240473: its layouts,
whole sign-off runs and project checks (log lines and reports in
[runs/release_1_1.rst](runs/release_1_1.rst)). Figures that rest on the SRAM
Liberty alone, or on the partitions' Liberty at the top, are estimates.

| target | required | measured | status | check |
|---|---|---|---|---|
| core clock, partition | 7.14 ns at the slow corner, 5% OCV, 0.2 ns setup and 50 ps hold uncertainty | setup +0.750 ns (slow), hold +0.094 ns (fast), every mode and corner | met | partition sign-off |
| core clock, top | as above | setup +0.056 ns (slow), hold +0.088 ns (fast), shift hold +0.075 ns (fast), every mode and corner, on the partitions' views | met | top sign-off |
| flat timing across both levels | no negative slack | func: setup +0.056 ns (slow), hold +0.088 ns (fast), across the boundary +0.409 and +0.217 ns; bist the same; shift +15.880 and +0.124 ns | met | `make flat-timing` |
| partition views against flat timing | at most 0.05 ns optimistic | 0.027 ns at `out_data[33]`, slow output hold; inputs within 0.011 ns | met | `make view-correlation` |
| DRC and LVS | clean, no waiver | 0 markers at both levels (the partition with the kit's extra rules, the top with its main rules, as the sign-off command runs a release over 10,000 cells); LVS clean | met | both sign-offs |
| outlines frozen at RTL freeze | partition 1,071,000 um2, top 6,090,000 um2 | 1,070,931 and 6,089,965 um2 | met | sign-off goals |
| cycles an MB at 32 columns | at most 4,608 | 4,249 (8,498 at 16 columns) | met | sign-off goals, bench `+test=workload` |
| search end to record | at most 8 cycles without merger contention | 8 with one partition searching and with all four; 9, 10 and 11 when records of two, three and four partitions meet at a copy of the merger (bound 11) | met, no margin | `make record-latency` |
| starting utilization per partition | 52% | 52.23%, core 1,255.2 x 839.2 um (CI at c240473) | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.024%, top 0.245% (estimate, partitions by Liberty), 0.269% together | met | `make ir-split` |
| idle standard-cell power | at most 15% of full load | 11.6% (12.0 of 103.4 mW); 873 of 17,293 flops (5.0%) on free-running branches | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | 1.420 ns (partition), 1.604 ns (top) | met | `make sram-slack` |
| March C- on all 16 SRAMs, netlist | pass | pass in 10,253 cycles; a planted stuck bit fails it | met | `make bist-netlist` |
| 16 scan chains balanced within 10% | 10% | 1,078 to 1,082 flops, 0.4% | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.7% and 99.0%, top 99.5% and 98.3% | met | both sign-offs |
| mutants | 85% of all, 70% of control | partition 90% and 75%, top 97% and 90% | met | both sign-offs |
| boundary antennas, stricter deck | ratio at most 220 | no marker (no net at the rule's 200), with 35 diodes at the top against 1,198 in release 1.0.1 | met | `make antenna-strict` |
| placed standard cells | about 76,000; release 1.1: at most 84,000 | 87,614: 17,655 a partition, 16,994 at the top (91,122 in release 1.0.1) | missed | `make cell-classes` |
| power against release 1.0.1 | release 1.1: load and idle of each level at most those of 1.0.1 | top 7.718 and 6.701 mW (8.024 and 6.999); each partition 23.89 to 23.93 and 1.327 to 1.328 mW (23.50 to 23.55 and 1.302 to 1.303) | met at the top, missed at the partition | `make idle-power` |
| global-route overflow at the top | release 1.1: none | 27 tracks (24 after the stage's repairs); detailed routing clean | missed | the top's global route |
| hold cells on the top's scan inputs | release 1.1 aim: at most 200 | 1,131 | missed | `make cell-classes` |

## Status

Closed: the specification and the review table, the reference model and the
self-checking bench, `COLUMNS` set to 16 from the first synthesis, RTL
freeze, outlines frozen as fixed numbers in the floorplan settings, both
levels to GDS, SIGNOFF PASS at both levels in one clean run, flat timing in
every mode at both corners, the views one corner a session from sign-off's
extraction, within 0.027 ns of flat timing, the flow's extraction within
0.06 ns of sign-off's
([runs/extraction_correlation.rst](runs/extraction_correlation.rst)), the
top's ECO margin derived from that table (0.1 ns), idle power, IR split,
SRAM slack, memory BIST and scan on the netlists, the stricter boundary
antenna deck (no marker on the final top GDS), the hand-off views with the
flat-timed design, the document tables written from the release run by `make
doc-tables`, and CI (`.ci/run` passed in a fresh clone of commit c240473
with an empty HOME, 592 s).

Open:

- Placed cells 87,614 against release 1.1's 84,000 and the requirements'
  about 76,000. Three classes hold most of the rest, each at a rule that
  stays: 5,695 hold cells, 1,131 of them on the top's scan inputs, where the
  connection from one flop to the next missed the flow's shift hold margin
  of 0.2 ns by a median 0.017 ns on release 1.0.1's netlist; a tie cell on
  each memory mask pin (1,664 in all), which the clock tree step's repair
  gives back to every pin when ties are shared; and 12,448 repeaters and
  tree buffers. The attempts and their figures are in
  [runs/release_1_1.rst](runs/release_1_1.rst).
- Power of each partition 1.7% above release 1.0.1 at full load and 1.9%
  in idle, all of it in the clock tree: at full load 0.20 mW in the gated
  tree, built again without the memories, 0.13 mW in the capture flops'
  copied `sg13g2_buf_16` branch buffers and 0.05 mW in the memory clock
  buffers, and in idle 0.023 mW in the free-running tree. A `sg13g2_buf_4`
  branch buffer brought the load under release 1.0.1, but the top then
  failed its sign-off by 5 ps of port register skew and 0.055 ns of slew.
  The top draws less in both windows, and the whole design 1.6% less in
  idle.
- Global-route overflow at the top: 27 tracks, in the broadcast lane beside
  the strip buffers' data pins and at the south mouth of the channel
  between partitions 2 and 3, where supply via stacks cross the busiest
  rows. Detailed routing leaves no violation. A wider lane, one-cut via
  stacks, a whole route of the final netlist and straps moved off the
  partition's edge left 8 to 66 tracks.
- Scan-input hold cells at the top: 1,131 against the aim of 200 (above).
- 11 mutants survive the bench, 8 at the partition (7, 13, 21, 91, 94, 97,
  104, 107) and 3 at the top (5, 90, 101). Their analysis is in
  [runs/first_closing_run.rst](runs/first_closing_run.rst). Most change only
  timing that the specification leaves free, or are equivalent in the top's
  context by argument, not by proof. Partition 13 needs 2^27 cycles, and why
  top 90 does no harm was not traced. The design was not changed for any of
  them.
- The record latency is 8 cycles against the limit of 8 without merger
  contention, with no margin (below).

Weaknesses and misses that are known:

- The bench asserts each reset twice at power-on: the simulator's flop
  models clear on an edge, and the internal synchronized resets that start
  asserted give the flops behind closed clock gates none. Gate simulation
  from random starts passes so; it would not catch a design that relied on
  a reset edge.
- The record latency has no margin under the 8-cycle limit. Records of
  different partitions never met at the merger through the design's ports
  (a strip reaches each partition 16 rows after the one before), so the
  contended figures come from a copy of the merger driven alone, added to
  the 6 cycles measured from search end to the merger's input. After a long
  stall of `m_out_tready` a record also waits behind its own partition's
  queued prediction beats, which the interface description now states and
  no check measures.
- The sign-off configurations simulate the 256x32 SRAM through a bench
  model (`tb/sram_256x32_fault.sv`) that wraps the kit's behavioural storage
  and adds a coupling fault, switched on only by `+test=bist_fault`. Every
  other run sees the kit's behaviour, but not through the kit's own
  top-level model file. The fault sits in all six 256x32 macros at once; a
  single failing macro is tested only by the unit bench.
- `+test=test_mode_reset` holds `scan_en` low with `test_mode` high, which
  is capture, and capture is not specified. The run reads no counter
  against its definition, only the four partitions' frames against each
  other and the reset-to-ready count, but a change of the design's
  behaviour in capture could fail it without breaking the specification.
- The port registers do not stand where the specification's timing budget
  places them: the partition's bus input registers lie a median 548 um from
  their pins (the budget assumes about 50 um), and 261 of the top's 1,080
  bus retiming registers lie more than 400 um from their partition pin.
  Fixing the partition's port registers at their pins added 323 cells and
  took 0.15 ns of setup, so it was dropped. Timing closes at both levels
  and flat, with the measured wires ([doc/budgets.rst](doc/budgets.rst)).
- The partition budget bounds the hold arcs of the partition's inputs by
  its early insertion delay less 0.05 ns. Since the SRAMs are clocked ahead
  of the registers, that early arc comes from the SRAM clock pins, and the
  timing views of c240473 exceed the bound at `bc_data[47]` at the slow
  corner and at 73 inputs at the fast, by up to 0.023 ns. Every arc lies
  within the bound of the late arc, and neither the top's sign-off nor flat
  timing finds a hold violation, but the budget was not derived again
  ([doc/budgets.rst](doc/budgets.rst)).
- In 4 of the 16 chains the last lockup latch of the top segment lies 0.7
  to 3.1 mm from the partition pin it feeds; shift timing passes.
- The strip buffers are clocked 1.23 to 1.35 ns ahead of the registers
  that drive their inputs at the slow corner, against 0.33 to 0.57 ns at
  the other memories (`make memory-clocks`). Their clock arrives 3.10 ns
  after the edge at the clock pin, and that of the registers 4.32 to
  4.45 ns. Their input setup keeps 3.77 ns and the SRAM slack check passes,
  but why the first level of their branch comes so early was not traced.
- In shift, flat timing cuts hold at the D pins of scan flops whose SCE the
  timer finds at 1, since shift does not sample D; capture cycles, which no
  mode of the block times, should pulse one clock port at a time.
- The top's IR figure and its power count the partitions only through their
  Liberty.
- `make test-doc-tables` at c240473 planted two of its faults by the
  figures of release 1.0.1 and so failed on the release 1.1 build; commit
  72a69db plants them whatever the figures are.
- The locked cell budgets (32,000 partition, 24,000 top) are twice the
  requirements' estimates of 16,000 and 12,000; `COLUMNS` was sized against
  16,000.

## Release 1.1

Release 1.1 is commit c240473. The RTL, the bench, the model, the
constraints' margins, the outlines and the port budgets are those of
release 1.0.1. Changes since bd70a0d:

- memory clocks: the SRAMs' clock pins leave the clock tree before it is
  built and are driven after it from the first tree level of their gated
  branch, or from the gated root where the first level gives no advance
  (one block staging at the top), so that each memory is clocked ahead of
  the registers that drive its inputs; one `sg13g2_dlygate4sd3_1` goes on
  each memory input that still misses hold, and placement's hold cells in
  front of the memories are taken out. Hold cells on chains that end on
  memories fell from 683 to 402 a partition and from 512 to 98 at the top,
  and SRAM path slack rose to 1.420 and 1.604 ns. The plan's clocking
  section and a row of the review table record the change.
- antennas: before global routing the top copies the antenna values of the
  routed partition's LEF onto the partition's pins, and repair adds a diode
  only where the rule needs one (35 at the top, against 1,198).
- the capture flops of the window pair keep a `sg13g2_buf_16` branch
  buffer, after smaller ones failed the top's sign-off or raised power.
- checks and records: `make cell-classes` (placed cells by class, hold and
  tie cells traced to the pins they serve, register distances),
  `make memory-clocks`, `make delivered-clock` among the timing checks,
  idle power by level, and the documents' tables of a run written from the
  build by `make doc-tables`.

| class | top, 1.0.1 | top, 1.1 | partition, 1.0.1 | partition, 1.1 | all, 1.0.1 | all, 1.1 |
|---|---|---|---|---|---|---|
| logic from synthesis | 7,227 | 7,335 | 13,157 | 13,169 | 59,855 | 60,011 |
| repeaters and tree buffers | 4,047 | 3,868 | 2,176 | 2,145 | 12,751 | 12,448 |
| hold delay cells and buffers | 3,519 | 2,827 | 1,016 | 717 | 7,583 | 5,695 |
| clock tree | 1,280 | 1,308 | 664 | 666 | 3,936 | 3,972 |
| antenna diodes | 1,198 | 35 | 216 | 216 | 2,062 | 899 |
| tie cells | 856 | 856 | 423 | 423 | 2,548 | 2,548 |
| port buffers | 428 | 429 | 288 | 288 | 1,580 | 1,581 |
| cells remapped by the ECO | 583 | 272 | 16 | 7 | 647 | 300 |
| lockup latches | 64 | 64 | 24 | 24 | 160 | 160 |
| all standard cells | 19,202 | 16,994 | 17,980 | 17,655 | 91,122 | 87,614 |

| power, mW (typical, workload windows) | load, 1.0.1 | load, 1.1 | idle, 1.0.1 | idle, 1.1 |
|---|---|---|---|---|
| top, own standard cells | 8.024 | 7.718 | 6.999 | 6.701 |
| each partition, standard cells | 23.50 to 23.55 | 23.89 to 23.93 | 1.302 to 1.303 | 1.327 to 1.328 |
| all standard cells | 102.154 | 103.390 | 12.210 | 12.012 |

Sign-off state and known weaknesses are those of Status above. Every
attempt, kept or not, is recorded with its figures in
[runs/release_1_1.rst](runs/release_1_1.rst), and the baseline of release
1.0.1 in [runs/release_1_1_baseline.rst](runs/release_1_1_baseline.rst).

## Release 1.0.1

Release 1.0.1 is commit bd70a0d. It puts the hand-off on one signed-off run:
doc/budgets.rst, doc/integration.rst, doc/test.rst and doc/handoff.rst give
the figures of its release run
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)), whose layouts, netlists,
extraction and timing reports equal those of a clean run of 6171a96, and
whose recorded figures equal those of 9142747. The design, its constraints
and its layout scripts are those of 9142747. At bd70a0d the notes' tables
name the run of 6171a96 that they were read from; commit 08f7b3e names the
release run instead, and changes nothing else. Changes since 9142747:

- the bench: `+test=bist_fault` (March C- on a coupling fault that only its
  last element finds, with `bist_fail` and each macro's result bit in the
  ring frames checked) and `+test=test_mode_reset` (the reset bypass of test
  mode), which kill the top's mutants 2 and 99, with the 256x32 SRAM
  simulated in both sign-off configurations through a bench model around
  the kit's storage;
- `make handoff`: the manifest covers every file (59), and the sessions that
  write the top's views work outside the hand-off folder;
- documents: the plan's reset synchronizer (two stages in each partition),
  the hand-off notes' figures, and releases named by commit.

Release 1.0.1 is rebuilt from its commit in a fresh clone, with `build/`
empty: `git checkout bd70a0d`, then `make signoff`, whose record check
compares the run's figures with runs/signoff.csv as committed there, then
`signoff run --release` on each level in a folder of its own, `make
handoff` and `make antenna-strict`. Its figures are those of
[runs/release_1_0_1.rst](runs/release_1_0_1.rst): 91,122 placed cells,
setup +0.715 and +0.107 ns at the partition and the top, and the power of
the table above. A clean `make signoff` of bd70a0d, run beside release
1.1 to split the partitions' power, ended `signoff: 4240 s, passed`, with
SIGNOFF PASS at both levels and the record check passing at both, and gave
the same 102.154 and 12.210 mW.

## Release 1.0

Release 1.0 is commit 17d782e. Its clean `make signoff` passed both
sign-offs, but it missed one project check: the view correlation failed by
1 ps, the partition's slow view being 0.051 ns optimistic in input setup at
`bc_data[64]` against the limit of 0.05 ns
([runs/first_closing_run.rst](runs/first_closing_run.rst)). Commit 9142747
closes that miss: its clean `make signoff` passes every check, `signoff run
--release` passes at both levels, and `make handoff` built the hand-off from
it (48 files; the flat-timed design's run script gives exactly the figures
of `make flat-timing`). Releases are named by commit; the repository relies
on no tag. The hand-off contains for
both levels the GDS (the top merged with the partition's final GDS and the
SRAMs), LEF, Liberty at three corners, the routed netlist, sign-off SPEF at
three corners, the constraints of every mode, the flat-timed design with its
run script, and a manifest ([doc/handoff.rst](doc/handoff.rst)).

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD with OpenSTA, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, bench, coverage and mutants at both levels, the partition through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on the partition with the simulation checks beside it, then on the top, then the timing checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the views for chip integration in `build/handoff/` |
| `make gds-search_partition`, `make gds-motion_search` | each level to GDS |
| `make signoff-search_partition`, `make signoff-motion_search` | the whole sign-off of a level |
| `make checks` | four-state, record latency, scan shift and netlist BIST checks |
| `make timing-checks` | SRAM slack, flat timing, the clock that the top delivers at the partitions' pins, the views against flat timing, idle power and IR split |
| `make cell-classes` | after `make signoff`, the placed cells of both final layouts by class, hold and tie cells traced to the pins they serve, and port register distances, in `build/checks/cell_classes/` |
| `make memory-clocks` | after `make signoff`, a report of each SRAM's clock against the registers that drive its inputs |
| `make extraction-correlation` | the flow's extraction against sign-off's at both levels |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (half an hour) |
| `make outline-derivation` | the outlines derived again from the synthesis, against the frozen ones |
| `make doc-tables RUN_COMMIT=...`, `make check-doc-tables RUN_COMMIT=...` | the documents' tables of a run written from `build/` into `doc/generated/`, or compared with the committed ones. The build records no commit, so `RUN_COMMIT` names the one it was run at |

Each project check has a `test-` target that gives it a faulty input and
passes only if the check fails on it; `make memory-clocks` is a report and
has none. `build/` holds every result and starts
empty. The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the partition budgets, the test note
and the integration notes are [doc/budgets.rst](doc/budgets.rst),
[doc/test.rst](doc/test.rst) and [doc/integration.rst](doc/integration.rst);
the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the runs are recorded in [runs/runs.rst](runs/runs.rst).