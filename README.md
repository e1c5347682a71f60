# Motion search subsystem

This repository holds the background-differential integer motion search
subsystem of an AVS surveillance-profile encoder, in IHP SG13G2 at 140 MHz.
For every 16x16 macroblock it removes the long-term background from the
current block and from the reference at each candidate displacement, searches
32 by 16 integer offsets with SAD plus a vector cost, and returns a 64-bit
vector record and the prediction with the background added back. Four
identical hardened partitions (`search_partition`) each walk one macroblock
row, under a top (`motion_search`) that holds the stream ingress and
differencing, the strip buffers and their broadcast, the row scheduler, the
output merger, the register ring, memory BIST and scan. Each partition has
three SRAMs and the top four, 16 in all.

![Routed partition](runs/search_partition_routed.png)

**The design is not signed off.** Both levels are routed and streamed to GDS,
but no level has had a whole sign-off run with the verdict SIGNOFF PASS, and
several targets are missed (see below).

## Targets

The RTL figures come from commit eb2bca9 and the layout figures from the
layouts built by the scripts of commit 537d257 (partition routed at 15:23,
top at 16:17 on the day of the run records). Each figure names the run
record in [runs/](runs/runs.rst) that made it. Layout figures before the
sign-off command's own extraction are the flow's estimates. Figures that rest
on the SRAM Liberty alone are estimates.

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, 5% OCV, 0.2 ns uncertainty | +0.645 ns setup, +0.049 ns hold, sign-off slack passes in every mode and corner | met | partition sign-off |
| core clock at the slow corner, top | as above | -2.15 ns on `scan_in[4]` into a ring-domain flop, 2 endpoints | open | top routed |
| flat timing across both levels | no negative slack, every mode and corner | setup -0.49 ns (top, ring crossing bound), hold -0.30 ns (inside partition 0, SRAM BIST data pins) | open | partition routed |
| cycles an MB at 32 columns | at most 4,608 | 4,249 (8,498 at 16 columns) | met | bench, `+test=workload` |
| search end to record | at most 8 cycles | 8 cycles for all 32 records, all partitions active | met, no margin | `make record-latency` |
| starting utilization per partition | 52% | 52.07%, core 1,261.4 x 842.9 um | met | second placement |
| channels between partitions | at most 40 um | 30 um | met | second placement |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.02%, top 0.22% (estimate, partitions by Liberty) | met, the split check waits for a finished partition report | partition sign-off, top routed |
| idle standard-cell power | at most 15% of full load | 18.9% (22.2 of 117.6 mW); 16.9% of flops free-running | missed | partition routed |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | 1.061 ns (partition), 1.062 ns (top) | met | partition routed |
| March C- on all 16 SRAMs, netlist | pass | pass in 10,253 cycles; a planted stuck bit fails it | met | `make bist-netlist` |
| 16 scan chains balanced within 10% | 10% | 1,078 to 1,082 flops, 0.4% | met | `make scan-shift` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | partition GDS and views built; top GDS merged from an older partition GDS | open | top routed |

## Status

Closed: the specification and the review table, the reference model and the
self-checking bench (ten runs, passing on the RTL in both simulators, 99%
line and 97% branch coverage, mutants 26 of 30 and 16 of 20 at the top and
passing at the partition), `COLUMNS` set to 16 from the first synthesis, both
levels placed within the 5% timing target, scan stitched, both levels routed
with no router violation, and CI.

The partition's first whole sign-off run ended in SIGNOFF FAIL on three
checks that are not the layout's: gate simulation, structure (an unread
`ring_update`, since listed in its configuration) and record. Every
layout, timing and logic check passed: slack in every mode and corner,
electrical, clocks, crossings, equivalence, the RTL match, routing,
antennas, DRC with the kit's extra rules, LVS, IR and power.

Open, and listed in [signoff/pending](signoff/pending): gate simulation at
both levels (the top's valid-gated memory clock stops in reset, so the SRAM
wrapper's assertion compares its first edge with random pre-reset values), the top's two setup misses on a scan input into a ring-domain flop
and its capacitance misses on bus-strip nets, flat timing, idle power, DRC
and LVS of the top, and the top's GDS merge with the current
partition GDS. RTL freeze has not been declared.

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, and the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, bench and mutants at both levels, the partition through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks |
| `make place` | both levels through detailed placement |
| `make gds-search_partition`, `make gds-motion_search` | each level through clock tree, routing and GDS |
| `make signoff-search_partition`, `make signoff-motion_search` | the whole sign-off of a level |
| `make checks` | four-state, record latency, scan shift and netlist BIST checks |
| `make sram-slack flat-timing idle-power ir-split` | the timing and power checks |

`build/` holds every result and starts empty. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and the
runs are recorded in [runs/runs.rst](runs/runs.rst).
