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

**Status.** Release 1.2 is commit 35e851b. It brings the zero-vector bias,
by which an MB keeps the vector (0, 0) unless another is better by
16 * `lambda`, as a functional ECO on release 1.1's routed partition, with
the top's layout unchanged. Its release run, `make signoff
SIGNOFF_RECORD=--record` from a clean clone of that commit with `build/`
empty, rebuilt release 1.1 and signed it off again (SIGNOFF PASS at both
levels), ran the ECO and gave SIGNOFF PASS on both ECO configurations (the
partition with 30 checks, the frozen and equivalence checks among them, the
top with 31), and every project check passed on the ECO'd design. `make
handoff-eco` wrote the 59 files of the hand-off on the same build. On the same
build `signoff run --release` gave SIGNOFF PASS on both ECO configurations
(31 and 32 checks) and `make antenna-strict-eco` found no marker on the
top's merged GDS. CI passed in fresh clones at 35e851b (667 s) and at the
documents' commit 6ff2172 (724 s). Release 1.1 (c240473) stays signed off and rebuilds from its
commit. The releases, what each changed and how each is rebuilt are in
[doc/releases.rst](doc/releases.rst), and the run in
[runs/release_1_2.rst](runs/release_1_2.rst).

## Targets

Figures of release 1.2 come from its release run at commit 35e851b
([runs/release_1_2.rst](runs/release_1_2.rst)); where that run left a figure
of release 1.1 unchanged (the top's layout, the outlines, the floorplan) it
is the same as in the release run at c240473
([runs/release_1_1.rst](runs/release_1_1.rst)). The last rows are release
1.1's own targets. Figures that rest on the SRAM Liberty alone, or on the
partitions' Liberty at the top, are estimates.

| target | required | measured | status | check |
|---|---|---|---|---|
| core clock, partition | 7.14 ns at the slow corner, 5% OCV, 0.2 ns setup and 50 ps hold uncertainty | setup +0.650 ns (slow; +0.750 before the ECO), hold +0.094 ns (fast), every mode and corner | met | partition ECO sign-off |
| core clock, top | as above | setup +0.056 ns (slow), hold +0.088 ns (fast), shift hold +0.075 ns (fast), every mode and corner, on the ECO'd partition's views | met | top ECO sign-off |
| flat timing across both levels | no negative slack | func: setup +0.056 ns (slow), hold +0.088 ns (fast), across the boundary +0.409 and +0.217 ns; bist the same; shift +15.880 and +0.124 ns | met | `make flat-timing` |
| partition views against flat timing | at most 0.05 ns optimistic | 0.027 ns at `out_data[33]`, slow output hold; inputs within 0.011 ns | met | `make view-correlation` |
| zero-vector bias as an ECO | frozen start, equivalence with the patched RTL | 490 cells added, 212 removed, 0 moved or resized, 1,179 nets rerouted (783 with changed pins); equiv, rtl and frozen pass; the top's layout unchanged on every layer | met | both ECO sign-offs, `make equivalence-eco` |
| placed cells of a partition | release 1.2: reported | 17,934 (17,655 before), 472 of them the ECO's cones | reported | `make checks-eco` |
| power after the ECO | release 1.2: reported | load 104.058 mW, idle 12.023 mW (103.390 and 12.012 before); a partition 24.06 and 1.330 mW | reported | `make timing-checks-eco` |
| throughput with the bias | unchanged | 8,498 cycles an MB at 16 columns, band start 900; `zero_bias_mbs` 0 in the workload | met | bench `+test=workload` |
| DRC and LVS | clean, no waiver | 0 markers at both levels (the partition with the kit's extra rules, the top with its main rules, as the sign-off command runs a release over 10,000 cells); LVS clean | met | both sign-offs |
| outlines frozen at RTL freeze | partition 1,071,000 um2, top 6,090,000 um2 | 1,070,931 and 6,089,965 um2 | met | sign-off goals |
| cycles an MB at 32 columns | at most 4,608 | 4,249 (8,498 at 16 columns) | met | sign-off goals, bench `+test=workload` |
| search end to record | at most 8 cycles without merger contention | 8 with one partition searching and with all four; 9, 10 and 11 when records of two, three and four partitions meet at a copy of the merger (bound 11) | met, no margin | `make record-latency` |
| starting utilization per partition | 52% | 52.23%, core 1,255.2 x 839.2 um (CI at c240473) | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.024%, top 0.245% (estimate, partitions by Liberty), 0.269% together | met | `make ir-split` |
| idle standard-cell power | at most 15% of full load | 11.6% (12.0 of 104.1 mW); 873 of 17,365 flops (5.0%) on free-running branches | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | 1.421 ns (partition), 1.604 ns (top) | met | `make sram-slack` |
| March C- on all 16 SRAMs, netlist | pass | pass in 10,253 cycles; a planted stuck bit fails it | met | `make bist-netlist` |
| 16 scan chains balanced within 10% | 10% | 1,078 to 1,100 flops, 2.0% (the 18 new flops of each partition on the chains of its `scan_in[2]`) | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.7% and 99.3%, top 99.7% and 99.0% | met | both ECO sign-offs |
| mutants | 85% of all, 70% of control | partition 90% and 75%, top 97% and 95% | met | both ECO sign-offs |
| boundary antennas, stricter deck | ratio at most 220 | no marker on release 1.2's merged top GDS; 35 diodes at the top against 1,198 in release 1.0.1 | met | `make antenna-strict-eco` |
| placed standard cells | about 76,000; release 1.1: at most 84,000 | 87,614: 17,655 a partition, 16,994 at the top (91,122 in release 1.0.1) | missed | `make cell-classes` |
| power against release 1.0.1 | release 1.1: load and idle of each level at most those of 1.0.1 | top 7.718 and 6.701 mW (8.024 and 6.999); each partition 23.89 to 23.93 and 1.327 to 1.328 mW (23.50 to 23.55 and 1.302 to 1.303) | met at the top, missed at the partition | `make idle-power` |
| global-route overflow at the top | release 1.1: none | 27 tracks (24 after the stage's repairs); detailed routing clean | missed | the top's global route |
| hold cells on the top's scan inputs | release 1.1 aim: at most 200 | 1,131 | missed | `make cell-classes` |

## Open

- The misses of release 1.1 in the table above: placed cells, the
  partition's power against release 1.0.1, the top's global-route overflow
  and the hold cells on the top's scan inputs.
- 11 mutants survive the bench in release 1.1's configurations; in release
  1.2's, 3 of the 30 drawn at the partition and 1 at the top, none in the new
  logic.
- The record latency has no margin under the limit of 8 cycles.
- Release 1.2: the detailed
  router moved 396 nets beside the 783 whose pins changed; holding them
  failed (runs/release_1_2.rst). The bias cases run inside `+test=lambda`,
  since a bench holds twelve runs at most. C0's capture at 32 columns is not
  run. The prose of the test, hand-off, budget and integration notes still
  quotes release 1.1's run at c240473 where their generated tables now come
  from 35e851b.

Each item, the attempts behind it and the weaknesses known at release 1.1
are in [doc/releases.rst](doc/releases.rst).

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD with OpenSTA, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, bench, coverage and mutants at both levels, the partition through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks |
| `make signoff` | release 1.1 from the RTL to GDS and its sign-off, then the ECO of release 1.2 and the sign-off of both ECO configurations, with the simulation and timing checks on both designs; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make eco` | applies `eco/*.patch` to a copy under `build/eco/`, synthesizes the patched RTL there, runs the ECO on release 1.1's routed partition and merges the top's unchanged layout with it |
| `make signoff-eco-search_partition`, `make signoff-eco-motion_search` | the sign-off of each ECO configuration |
| `make checks-eco`, `make timing-checks-eco`, `make equivalence-eco` | the project's checks on the ECO'd design by the copy's own rules, and its equivalence with the patched RTL |
| `make handoff-eco`, `make antenna-strict-eco`, `make doc-tables-eco RUN_COMMIT=...` | the hand-off, the stricter antenna deck and the documents' tables from the ECO's build |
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
passes only if the check fails on it. `make memory-clocks` is a report and
has none. `build/` holds every result and starts empty. `rtl/`, `tb/` and
`model/` stay as in release 1.1, and release 1.2 keeps its change of the
RTL, the model and the bench as patches in `eco/`.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). The partition budgets, the test note
and the integration notes are [doc/budgets.rst](doc/budgets.rst),
[doc/test.rst](doc/test.rst) and [doc/integration.rst](doc/integration.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
The releases are described in [doc/releases.rst](doc/releases.rst) and the
runs are recorded in [runs/runs.rst](runs/runs.rst).
