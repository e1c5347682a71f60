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

![Routed top, release 2.0 with the port and crossing faults mended](runs/release_2_0_mended_top_routed.png)

**Status.** The signed-off release is release 1.2 at commit 35e851b
(16 search columns). It stays as it is and rebuilds from its commit
([doc/releases.rst](doc/releases.rst)). Main holds release 2.0, the plan's
32-column grade. Five faults found at its ports and crossings (a beat taken
as `bist_en` rises, the BIST stop and start, the first configuration load
after a core reset, the band start) are mended in the RTL, each with a test
that fails on the RTL of 9270196. Both levels were then built and signed
off by one `make signoff SIGNOFF_RECORD=--record` from an empty build at
commit a32f5d1 (12,074 s, ending failed on that one check): SIGNOFF PASS on the partition (28 checks) and on the top
(30 checks), both recorded in `runs/signoff.csv`, and every project check
passed but `make view-correlation`, which reads the partition's views
0.058 ns optimistic at one output against its limit of 0.05 ns. Commits
after a32f5d1 change documents and run records only. CI
passed in a fresh clone of 41c7de9 with an empty HOME (1,281 s). Release
2.0 is not released: the outlines are not yet goals in the sign-off limits,
the top's global route still overflows, and the hand-off and `--release`
run are still to come. The figures below come from that run
([runs/release_2_0_mended.rst](runs/release_2_0_mended.rst)).

## Targets

Figures of release 2.0 come from the sign-off at a32f5d1. Figures that rest
on the SRAM Liberty alone, or on the partitions' Liberty at the top, are
estimates.

| target | required | measured, release 2.0 at a32f5d1 | status | check |
|---|---|---|---|---|
| core clock, partition | 7.14 ns at the slow corner, 5% OCV, 0.2 ns setup and 50 ps hold uncertainty | setup +0.612 ns (slow), hold +0.050 ns (fast), shift hold +0.069 ns, every mode and corner | met | partition sign-off |
| core clock, top | as above | setup +0.124 ns in func and +0.060 ns in bist (`bist_start` to the BIST start register, slow), hold +0.019 ns (fast), shift hold +0.100 ns (fast), every mode and corner, on the partition's views | met | top sign-off |
| flat timing across both levels | no negative slack | func and bist: setup +0.159 ns (slow), hold +0.019 ns (fast), across the boundary +0.281 and +0.291 ns; shift +16.155 and +0.096 ns | met | `make flat-timing` |
| partition views against flat timing | at most 0.05 ns optimistic | 0.058 ns optimistic at `out_data[23]`, slow output hold (0.020 ns at fast, inputs within 0.017 ns); flat timing, which reads the real paths, holds every path at the slow corner by 0.108 ns or more | missed | `make view-correlation` |
| cycles an MB at 32 columns | at most 4,608, measured at 32 columns | 4,387 in the workload picture (4 MBs wide, 8 rows); over whole bands 4,542 at `W` = 2 and 4,949 at `W` = 1 (plan's 4,980); band start 805 | met | sign-off goals, bench `+test=workload` |
| search end to record | at most 8 cycles without merger contention | 8 with one partition searching and with all four; 9 to 11 when records meet at a copy of the merger (bound 11) | met, no margin | `make record-latency` |
| `s_ref_tready` after a core reset | at most 16 cycles | 11 (9 in test mode), at most 15 with an update or ring reset at the first load | met | bench `+test=core_reset`, `+test=test_mode_reset` |
| BIST | `bist_done` 10,240 cycles after the start, within 16 | 10,252nd edge, also with a second edge of `bist_start` during the run; netlist run 10,253 cycles, a planted stuck bit fails it | met | bench `+test=bist_fault`, `make bist-netlist` |
| starting utilization per partition | 52%, outline fixed at RTL freeze | 51.96% of a 1,382.4 by 918.5 um core | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.022%, top 0.260% (estimate, partitions by Liberty), 0.281% together | met | `make ir-split` |
| idle standard-cell power | at most 15% of full load | 9.2% (14.0 of 152.8 mW); 877 of 21,408 flops (4.1%) on free-running branches | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | worst read path 1.889 ns (partition), 1.829 ns (top); inputs 4.0 ns or more | met | `make sram-slack` |
| 16 scan chains balanced within 10% | 10% | 1,327 to 1,331 flops, 0.3% | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.7% and 99.3%, top 99.7% and 99.0% | met | both sign-offs |
| mutants | 85% of all, 70% of control | partition 90% and 80%, top 97% and 90% | met | both sign-offs |
| DRC and LVS | clean, no waiver | 0 markers at both levels (the partition with the kit's extra rules, the top with its main rules, as the sign-off command runs a design over 10,000 cells); LVS clean | met | both sign-offs |
| global-route overflow at the top | none | 13 tracks on 13 gcell edges at the first route, all with free tracks (over the adjusted capacity), at the east edge by the output merger and partition 3's retiming registers and at the strip ingress in the broadcast lane; detailed routing clean | missed | the top's global route |
| placed standard cells | about 76,000 (requirements' estimate) | 117,107: 25,004 a partition, 17,091 at the top, spare cells included (290 a partition, 190 at the top); the columns, the compare tree and the row registers grow with 32 columns, against the plan's corrected size of about 113,000 | missed, estimate kept | both sign-offs, `make cell-classes` |

## Open

- The partition's views are 0.058 ns optimistic against flat timing at one
  output (`out_data[23]`, slow-corner hold), over the project's limit of
  0.05 ns, so `make view-correlation` fails. Flat timing across both levels
  passes at every corner, and the fast corner, which binds hold, reads
  0.020 ns. The cause was not traced.
- The top's global route still overflows, by 13 tracks at the first route
  (5 in the first pass of release 2.0), all on edges with free tracks.
- The placed size is 117,107 cells against the requirements' estimate of
  about 76,000, because 32 columns double the array and the compare tree.
- The record latency has no margin under the limit of 8 cycles.
- The bench's twelve runs take about 46 s of Verilator time, over the 40 s
  that the sign-off command advises, so its gate-level and mutant runs are
  slower (the partition's sign-off took 5,700 s).
- The test of the first configuration load that fails on the old RTL is the
  ring unit bench, which tears the held configuration inside the design. The
  top bench's check cannot tear it from the ports and passes on both RTLs.
- The outlines are not yet goals in the sign-off limits. The budget, test,
  hand-off and integration notes and their generated tables still quote
  release 1.1 and 1.2 runs, apart from the sections on spare cells, hold
  margins and the mended faults. The hand-off, `make antenna-strict`, `make
  extraction-correlation` and `signoff run --release` were not run.
- The hold margins by class were derived on release 1.1's layouts, and were
  not measured again on this layout (`make hold-correlation` was not run).

Each item, the attempts behind it and the weaknesses known are in
[doc/releases.rst](doc/releases.rst) and the run record.

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD with OpenSTA, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, bench, coverage and mutants at both levels, the partition through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on each, and every simulation and timing check; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make gds-search_partition`, `make gds-motion_search` | each level to GDS |
| `make signoff-search_partition`, `make signoff-motion_search` | the whole sign-off of a level |
| `make report-routed-search_partition`, `make report-routed-motion_search` | slack by corner on the flow's extraction, cells, skew and latency of a routed level |
| `make checks` | four-state, record latency, scan shift and netlist BIST checks |
| `make timing-checks` | SRAM slack, flat timing, the clock that the top delivers at the partitions' pins, the views against flat timing, idle power and IR split |
| `make cell-classes` | after `make signoff`, the placed cells of both final layouts by class (spare cells apart), hold and tie cells traced to the pins they serve, and port register distances, in `build/checks/cell_classes/` |
| `make unit-counts` | the partition's cells by unit at 16 and 32 columns, each from a copy of the RTL |
| `make outline-derivation` | the outlines derived again from the synthesis, against the fixed ones |
| `make hold-correlation` | hold slack on the flow's extraction against sign-off's at every hold endpoint, by class of path, the source of the hold margins (`HOLD_CORRELATION_BUILD` names another build) |
| `make memory-clocks` | after `make signoff`, a report of each SRAM's clock against the registers that drive its inputs |
| `make extraction-correlation` | the flow's extraction against sign-off's at both levels |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (half an hour) |
| `make handoff` | after `make signoff`, the views for chip integration in `build/handoff/` |
| `make doc-tables RUN_COMMIT=...`, `make check-doc-tables RUN_COMMIT=...` | the documents' tables of a run written from `build/` into `doc/generated/`, or compared with the committed ones. The build records no commit, so `RUN_COMMIT` names the one it was run at |

Each project check has a `test-` target that gives it a faulty input and
passes only if the check fails on it. `make memory-clocks`, `make
unit-counts` and `make report-routed-*` are reports and have none. `build/`
holds every result and starts empty.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). The partition budgets, the test note
and the integration notes are [doc/budgets.rst](doc/budgets.rst),
[doc/test.rst](doc/test.rst) and [doc/integration.rst](doc/integration.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
The releases are described in [doc/releases.rst](doc/releases.rst) and the
runs are recorded in [runs/runs.rst](runs/runs.rst).

The functional ECO of release 1.2 on release 1.1's routed partition, with its
patches, configurations, stage and scripts, is kept in `eco/release_1_2/`
under the paths that it has at commit 35e851b. It runs at that commit, where
`make signoff` builds it, and is not part of this build or of CI.
