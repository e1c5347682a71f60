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

![Routed top, release 2.0 with ingress writes held through a BIST run](runs/release_2_0_bist_beat_top_routed.png)

**Status.** The signed-off release is release 1.2 at commit 35e851b
(16 search columns). It stays as it is and rebuilds from its commit
([doc/releases.rst](doc/releases.rst)). Main holds release 2.0, the plan's
32-column grade. Seven faults found at its ports and crossings are mended in
the RTL, each with a test that fails before the mend: a beat taken as
`bist_en` rises, the BIST stop and start, the first configuration load after
a core reset and the band start (on the RTL of 9270196), `bist_en` acting
within the cycle in which it changes on paths that no mode timed (on the RTL
of fd0579f), and a beat taken at the edge that first samples `bist_en` high
overwritten by the BIST run that follows (on the RTL of e7166d1): such a beat
now waits in the ingress until the run's selects have cleared. The top was
laid out again for that change, with hold mended by class once more in its
routed ECO; the partition's layout is that of c54e3b1, unchanged. Both
levels were signed off by one `make signoff SIGNOFF_RECORD=--record
SIGNOFF_CORES=12` at commit c12bbcc (10,643 s, passed): SIGNOFF PASS on
the partition (28 checks) and on the top (30 checks), both recorded in
`runs/signoff.csv`, and every project check passed. Commits after c12bbcc
change documents and run records only. CI passed in a fresh clone of
c12bbcc with an empty HOME (1,491 s). Release 2.0 is not released: the
outlines are not yet goals in the sign-off limits, the top's global route
still overflows, and the hand-off and `--release` run are still to come. The
figures below come from that run
([runs/release_2_0_bist_beat.rst](runs/release_2_0_bist_beat.rst)).

## Targets

Figures of release 2.0 come from the sign-off at c12bbcc. Figures that rest
on the SRAM Liberty alone, or on the partitions' Liberty at the top, are
estimates.

| target | required | measured, release 2.0 at c12bbcc | status | check |
|---|---|---|---|---|
| core clock, partition | 7.14 ns at the slow corner, 5% OCV, 0.2 ns setup and 50 ps hold uncertainty | setup +0.748 ns (slow), hold +0.044 ns (fast), shift hold +0.045 ns, every mode and corner | met | partition sign-off |
| core clock, top | as above | setup 0 ns in func and bist at the slow corner, where scan lockup latch `scan_lockup_9_2` borrows 0.026 ns from a retiming register of partition 1 (worst into a flip-flop +0.171 ns, the strip buffer's BIST compare); hold +0.031 ns (the strip buffer's reference data inputs, fast), shift hold +0.111 ns (fast), every mode and corner, on the partition's views | met, a latch borrowing | top sign-off |
| flat timing across both levels | no negative slack | func and bist: setup 0 ns (slow, the same latch), hold +0.031 ns (fast), across the boundary +0.561 and +0.179 ns; shift +16.404 and +0.109 ns; the partition's extraction read with its coupling kept, its boundary nets within 0.30% of the two extractions (`ring_update`) | met | `make flat-timing`, `make flat-parasitics` |
| partition views against flat timing | at most 0.05 ns optimistic | at most 0.015 ns optimistic (`bc_data[4]`, slow input setup); outputs within 0.005 ns | met | `make view-correlation` |
| cycles an MB at 32 columns | at most 4,608, measured at 32 columns | 4,387 in the workload picture (4 MBs wide, 8 rows); over whole bands 4,542 at `W` = 2 and 4,949 at `W` = 1 (plan's 4,980); band start 805 | met | sign-off goals, bench `+test=workload` |
| search end to record | at most 8 cycles without merger contention | 8 with one partition searching and with all four; 9 to 11 when records meet at a copy of the merger (bound 11) | met, no margin | `make record-latency` |
| `s_ref_tready` after a core reset | at most 16 cycles | 11 (9 in test mode), at most 15 with an update or ring reset at the first load | met | bench `+test=core_reset`, `+test=test_mode_reset` |
| BIST | `bist_done` 10,240 cycles after the start, within 16 | 10,252nd edge, also with a second edge of `bist_start` during the run; netlist run 10,253 cycles, a planted stuck bit fails it | met | bench `+test=bist_fault`, `make bist-netlist` |
| starting utilization per partition | 52%, outline fixed at RTL freeze | 51.96% of a 1,382.4 by 918.5 um core | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.025%, top 0.324% (estimate, partitions by Liberty), 0.349% together | met | `make ir-split` |
| idle standard-cell power | at most 15% of full load | 8.5% (12.7 of 148.8 mW); 880 of 21,412 flops (4.1%) on free-running branches | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | worst path from a macro output 1.414 ns (partition), 1.365 ns (top); into the macros 4.8 ns or more | met | `make sram-slack` |
| 16 scan chains balanced within 10% | 10% | 1,328 to 1,331 flops, 0.2% | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.7% and 99.3%, top 99.7% and 99.0% | met | both sign-offs |
| mutants | 85% of all, 70% of control | partition 90% and 80%, top 97% and 90% | met | both sign-offs |
| DRC and LVS | clean, no waiver | 0 markers at both levels (the partition with the kit's extra rules, the top with its main rules, as the sign-off command runs a design over 10,000 cells); LVS clean | met | both sign-offs |
| global-route overflow at the top | none | 3 tracks on 3 gcell edges at the first route, all with free tracks (over the adjusted capacity); the tightest area is at the north-east corner by the output merger (113% of what detailed routing can fill); detailed routing clean | missed | the top's global route |
| placed standard cells | about 76,000 (requirements' estimate) | 115,785: 24,816 a partition, 16,521 at the top, spare cells included (290 a partition, 200 at the top); the columns, the compare tree and the row registers grow with 32 columns, against the plan's corrected size of about 113,000 | missed, estimate kept | both sign-offs, `make cell-classes` |

## Open

- The top's global route still overflows, by 3 tracks on 3 gcell edges at
  the first route (4 on the layout of c54e3b1, 13 on that of a32f5d1), all
  on edges with free tracks. Detailed routing is clean.
- The placed size is 115,785 cells against the requirements' estimate of
  about 76,000, because 32 columns double the array and the compare tree.
- The record latency has no margin under the limit of 8 cycles.
- The top's worst setup in func and bist is 0 ns at the slow corner: scan
  lockup latch `scan_lockup_9_2` borrows 0.026 ns on its path from a
  retiming register of partition 1, whose wire to the latch is driven
  through two inverters at 1.25 to 1.38 ns of slew. The flow read the same
  path at +0.27 ns; the difference was not traced. Into flip-flops the worst
  is +0.171 ns.
- The top holds 1,815 hold cells (1,282 on the layout of c54e3b1), 387 of
  them on chains that end at its 142 output ports (151 at c54e3b1). The
  growth came with the new placement and is not traced.
- The bench's twelve runs took 42 s of Verilator time in this sign-off,
  over the 40 s that the sign-off command advises, so its gate-level and
  mutant runs are slow.
- The test of the first configuration load that fails on the old RTL is the
  ring unit bench, which tears the held configuration inside the design. The
  top bench's check cannot tear it from the ports and passes on both RTLs.
- The outlines are not yet goals in the sign-off limits. The budget, test,
  hand-off and integration notes and their generated tables still quote
  release 1.1 and 1.2 runs, apart from the sections on spare cells, hold
  margins and the mended faults. The hand-off, `make antenna-strict`, `make
  extraction-correlation` and `signoff run --release` were not run.
- `make hold-correlation`, run on this layout after the sign-off: at the
  fast corner every class of both levels is within its margin but the top's
  scan class, which reads 0.030 ns optimistic against 0.02 ns at
  `u_strip_ingress.g_entry[1].entry_q[126]` (SCD, 3.742 ns of hold slack;
  99th percentile 0.007 ns). The top's SRAM class reads 0.021 ns against
  0.04 ns; the miss of the first layout came from routing spending the
  margin that the repair after the tree left, which the routed ECO now
  mends. The margins rest on release 1.1's layouts. `make check-floorplan`
  passed on this layout after the sign-off; `make test-timing-checks` was
  not run on it.
- The bench has no case that reaches the current ingress's part of the
  held writes: with the core idle, as a change of `bist_en` requires, no
  `s_cur_` beat can be taken at the edge that first samples it high. The
  sign-off command's mutants run without assertions, so a mutant that drops
  the hold's tail cycle would be caught only by the wrappers' assertion,
  which they leave out.
- The two missed targets above stand in `signoff/pending` as project rows,
  which the sign-off command leaves to the project.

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
| `make timing-checks` | SRAM slack, flat timing, the clock that the top delivers at the partitions' pins, the partition's boundary capacitance as flat timing reads it, the views against flat timing, idle power and IR split |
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
