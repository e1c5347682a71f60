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

![Routed top](runs/motion_search_routed.png)

**Status.** The partition (`search_partition`) is signed off: its whole
sign-off run ended in SIGNOFF PASS. The top (`motion_search`) is not: its
whole run passed 29 checks, gate simulation, LVS, timing in every mode and
corner and the mutants among them, and failed only DRC, on one TopMetal2
spacing marker. Flat timing across both levels still misses hold. Both are
open (see below), so the subsystem is not signed off.

RTL freeze is declared at commit 6e59023. Any later change to `rtl/` needs a
reason from a report, a review or a failing test.

## Targets

The figures come from the layouts built by the scripts of commit a0a36d4
(the partition's by those of commit 865da66, which a0a36d4 leaves unchanged
for it), from the RTL of commit 6e59023 and the bench of commit fa415e6. The
partition's whole run used the bench before fa415e6, which differs only in
the top's power-on sequence. Each names the run record in
[runs/](runs/runs.rst) that made it. Figures that rest on the SRAM Liberty
alone, or on the partitions' Liberty at the top, are estimates.

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, 5% OCV, 0.2 ns uncertainty | setup +0.715 ns, hold +0.044 ns, every mode and corner | met | sign-off pass, partition whole run |
| core clock at the slow corner, top | as above | setup +0.250 ns, hold +0.014 ns, every mode and corner, on the partitions' views | met | sign-off pass, top whole run |
| DRC and LVS, top | clean | LVS clean; DRC one marker of TM2.bR (TopMetal2 wide-line spacing, 4.34 um for 5.0) | open | sign-off pass, top whole run |
| flat timing across both levels | no negative slack, every mode and corner | setup +1.11 ns; hold -0.157 ns (slow), -0.112 ns (fast), at the partition boundary and SRAM pins | open | sign-off pass, project checks |
| cycles an MB at 32 columns | at most 4,608 | 4,249 (8,498 at 16 columns) | met | bench, `+test=workload` |
| search end to record | at most 8 cycles | 8 cycles for all 32 records, all partitions active | met, no margin | `make record-latency` |
| starting utilization per partition | 52% | 52.23%, core 1,255.2 x 839.2 um | met | `make check-floorplan` |
| channels between partitions | at most 40 um | 30.2 and 30.0 um | met | `make check-floorplan` |
| static IR drop | 2.5% a rail: 1.5% partition, 1.0% top | partition 0.021%, top 0.177% (estimate, partitions by Liberty) | met | `make ir-split` on both whole runs |
| idle standard-cell power | at most 15% of full load | 13.2% (13.7 of 103.7 mW); 873 of 17,293 flops (5.0%) free-running | met | `make idle-power` |
| SRAM path slack after BIST and scan | at least 10% of the period, 0.714 ns | 1.110 ns (partition), 1.112 ns (top) | met | `make sram-slack` |
| March C- on all 16 SRAMs, netlist | pass | pass in 10,253 cycles; a planted stuck bit fails it | met | `make bist-netlist` |
| 16 scan chains balanced within 10% | 10% | 1,078 to 1,082 flops, 0.4% | met | `make scan-shift` |
| no unknown control output after reset | none | none, on RTL, synthesis and layout netlists | met | `make xprop` |
| coverage | 90% of lines and branches | partition 99.1% and 96.6%, top 99.0% and 97.0% | met | sign-off whole runs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built for both levels, with a manifest; the top's GDS holds the open DRC marker | built | `make handoff` |

## Status

Closed: the specification and the review table, the reference model and the
self-checking bench (ten runs, passing on the RTL in Verilator and in the
four-state simulator, with coverage in CI), `COLUMNS` set to 16 from the first
synthesis, RTL freeze, both levels routed and merged to GDS, the partition's
whole sign-off (SIGNOFF PASS), every check of the top's whole sign-off but
DRC (gate simulation, LVS, equivalence, crossings, timing, electrical, clocks,
routing, antennas, IR, mutants, levels), idle power, IR split, SRAM slack,
memory BIST and scan on the netlists, `make signoff`, `make handoff`, and CI.
Both whole runs wrote their figures to `runs/signoff.csv` with `--record`.

Open, and listed in [signoff/pending](signoff/pending):

- DRC of the top: one TM2.bR marker at (1666.1, 981.2) um. The grid
  generator added a 2 um TopMetal2 strap along the channel between the
  partition rows, 4.34 um from the 6 um VSS strap, where wide lines need
  5.0 um. The fix, not made in this pass, is to keep that strap off
  TopMetal2 or to offset the straps.
- Flat timing. The partition's fast timing view gives clock-to-output arcs
  about 0.2 ns later than flat timing of the routed partition finds, so the
  top's hold repair, which sees only the views, leaves hold misses of up to
  0.157 ns across the partition boundary and at SRAM pins that
  `make flat-timing` finds. A hold margin of that size on the top's registers
  that take partition outputs was tried (layout 6 of the sign-off pass) and
  dropped: it took about 2,500 hold buffers and padded the reset tree. The
  check judges register paths only, since the top's port budgets count from
  its own registers' mean clock arrival, which the top's sign-off checks.

Weaknesses and misses that are known:

- The top's global route ends with 14 overflowed tracks on single gcell
  edges, and the partition's with 2; the detailed router leaves no
  violation at either level.
- The ECO on the routed top repairs setup on the flow's own extraction with a
  0.4 ns margin, because that extraction read the worst path 0.3 ns better
  than sign-off's; the margin is empirical.
- The bench opens the clock gates with `test_mode` for the first cycles of
  its power-on reset, so that flops behind stopped gates take their reset in
  a simulation from random values; a design that relied on a gate being open
  in reset would not be caught by gate simulation.
- Mutants that survive the bench: 9 at the partition and 9 at the top, among
  them the high halves of the 32-bit counters (no run reaches 2^27 events), a
  command-valid register without reset, the loader's last-word compare and the
  capture acknowledge toggle. Both levels pass the mutant bars.
- The bench cannot inject a memory fault; BIST failure reporting is tested by
  the netlist BIST check and the unit bench only.
- The record latency has no margin under the 8-cycle limit.
- The top's IR figure and its power count the partitions only through their
  Liberty.
- The locked cell budgets (32,000 partition, 24,000 top) are twice the
  requirements' estimates of 16,000 and 12,000; `COLUMNS` was sized against
  16,000.

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, and the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, bench, coverage and mutants at both levels, the partition through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on the partition and then the top, and the project's own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the views for chip integration in `build/handoff/` (see [doc/handoff.rst](doc/handoff.rst)) |
| `make place` | both levels through detailed placement |
| `make gds-search_partition`, `make gds-motion_search` | each level through clock tree, routing and GDS |
| `make signoff-search_partition`, `make signoff-motion_search` | the whole sign-off of a level |
| `make checks` | four-state, record latency, scan shift and netlist BIST checks |
| `make timing-checks` | SRAM slack, flat timing, idle power and IR split |

`build/` holds every result and starts empty. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and the
runs are recorded in [runs/runs.rst](runs/runs.rst).
