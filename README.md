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

![Routed top, release 2.0 first pass](runs/release_2_0_top_routed.png)

**Status.** The signed-off release is release 1.2 at commit 35e851b
(16 search columns). It stays as it is and rebuilds from its commit
([doc/releases.rst](doc/releases.rst)). Main holds release 2.0, the plan's
32-column grade, in progress at its first full pass. Its RTL is frozen at
commit b55c5fe with the outlines of add4eee. The first full pass built both
levels to GDS with the design files of dc65e78 and ran `signoff run` on each
in every mode at 247111c: SIGNOFF PASS on the partition (28 checks) and on
the top (30 checks), both recorded in `runs/signoff.csv`, and every project
check passed. Release 2.0 is not signed off: that pass was built stage by
stage rather than by one `make signoff` from an empty build, the outlines
are not yet goals in the sign-off limits, and the top's global route still
overflows. CI passed in a fresh clone of d9558d1 (875 s). The figures below
come from that pass
([runs/release_2_0_first_pass.rst](runs/release_2_0_first_pass.rst)).

## Targets

Figures of release 2.0 come from its first full pass (layouts of dc65e78,
sign-off at 247111c). Figures that rest on the SRAM Liberty alone, or on the
partitions' Liberty at the top, are estimates.

| target | required | measured, release 2.0 first pass | status | check |
|---|---|---|---|---|
| core clock, partition | 7.14 ns at the slow corner, 5% OCV, 0.2 ns setup and 50 ps hold uncertainty | setup +0.679 ns (slow), hold +0.069 ns (fast), every mode and corner | met | partition sign-off |
| core clock, top | as above | setup +0.035 ns (slow), hold +0.021 ns (fast), shift hold +0.105 ns (fast), every mode and corner, on the partition's views | met | top sign-off |
| flat timing across both levels | no negative slack | func: setup +0.035 ns (slow), hold +0.021 ns (fast), across the boundary +0.331 and +0.268 ns; bist the same; shift +16.465 and +0.111 ns | met | `make flat-timing` |
| partition views against flat timing | at most 0.05 ns optimistic | 0.041 ns at `bist_fail`, slow output hold; inputs within 0.012 ns | met | `make view-correlation` |
| cycles an MB at 32 columns | at most 4,608, measured at 32 columns | 4,415 in the workload picture (4 MBs wide, 8 rows); 4,134 in steady state; band start 906 | met | sign-off goals, bench `+test=workload` |
| search end to record | at most 8 cycles without merger contention | 8 with one partition searching and with all four; 9 to 11 when records meet at a copy of the merger (bound 11) | met, no margin | `make record-latency` |
| starting utilization per partition | 52%, outline fixed at RTL freeze | 51.90% of a 1,382.4 by 918.5 um core | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.022%, top 0.271% (estimate, partitions by Liberty), 0.293% together | met | `make ir-split` |
| idle standard-cell power | at most 15% of full load | 8.6% (12.6 of 147.3 mW); 873 of 21,396 flops (4.1%) on free-running branches | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | 1.499 ns (partition), 1.335 ns (top) | met | `make sram-slack` |
| March C- on all 16 SRAMs, netlist | pass | pass in 10,253 cycles; a planted stuck bit fails it | met | `make bist-netlist` |
| 16 scan chains balanced within 10% | 10% | 1,326 to 1,330 flops, 0.3% | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.7% and 99.3%, top 99.7% and 99.0% | met | both sign-offs |
| mutants | 85% of all, 70% of control | partition 90% and 80%, top 97% and 90% | met | both sign-offs |
| DRC and LVS | clean, no waiver | 0 markers at both levels (the partition with the kit's extra rules, the top with its main rules, as the sign-off command runs a design over 10,000 cells); LVS clean | met | both sign-offs |
| global-route overflow at the top | none | 5 tracks on 5 gcell edges at the first route, 4 of them in the broadcast lane; 3 edges over the adjusted capacity, with free tracks, after the stage's repairs; detailed routing clean | missed | the top's global route |
| placed standard cells | about 76,000 (requirements' estimate) | 116,614: 24,947 a partition, 16,826 at the top, spare cells included (232 gates and flops and 58 ties a partition, 152 and 38 at the top); the columns, the compare tree and the row registers grow with 32 columns, against the plan's corrected size of about 113,000 | missed, estimate kept | both sign-offs, `make cell-classes` |

## Open

- The top's global route still overflows by 5 tracks at the first route, in
  the broadcast lane, after the lane was widened from 90 to 110 um.
- The placed size is 116,614 cells against the requirements' estimate of
  about 76,000, because 32 columns double the array and the compare tree.
- The record latency has no margin under the limit of 8 cycles.
- Closure and the release follow in a later step, once the outlines stand
  in the sign-off limits. The budget, test, hand-off and integration notes
  and their generated tables still quote release 1.1 and 1.2 runs, apart
  from the new sections on spare cells and hold margins.
- The hold margins by class were derived on release 1.1's routed layouts.
  On this release's, `make hold-correlation` reads up to 0.023 and 0.056 ns
  of optimism on the top's scan and rest classes at the fast corner, above
  their margins of 0.02 and 0.05 ns, on endpoints with 4.2 and 0.9 ns of
  hold slack.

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
