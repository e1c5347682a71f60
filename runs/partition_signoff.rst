Partition sign-off, first whole run
===================================

The whole sign-off of the routed partition (layout of 15:23) ran with
``signoff run signoff/search_partition.toml -j 4`` and ended in SIGNOFF FAIL
on gatesim, structure and record; every layout, timing and logic check
passed, DRC with the kit's extra rules included (4,893 s). Lines of the
report:

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 13648 of the 32000 cells planned
   FAIL  structure    6 of 7 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ring_update
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          the kit's main and extra rules, no marker
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1: %Error: sram_wrapper.sv:132: Assertion failed in
           tb_motion_search.dut.u_block_staging.g_staging[0].u_staging.bist_select_quiet

Figures: setup slack +0.645 ns, hold slack +0.049 ns (func, fast), clock
skew 0.24 ns, 24.4 mW, static drop 0.02% against the partition's 1.5%
share, utilization 56%, no router violation. Earlier runs of the same day
found and mended a name clash between the scan-enable tree's buffers and
nets, which made the final netlist unreadable, and a shift-mode hold miss of
-0.75 ns from a ring tree 1.2 ns shorter than the core tree; the ring tree
is now delayed at its root to the core tree's mean latency, and hold is
repaired in the shift mode too.

Two faults are the project's. The partition's ring node takes no action on
``ring_update``, which is kept as a port so that every node has the same
ring controls; it is now listed under ``[[allow]]`` with that reason, not yet
confirmed by a run. Gate simulation starts from random and all-ones states. The runs from random start 1 failed at
42.2 us, the first cycle of stream traffic, on the SRAM wrapper's BIST-enable
assertion in the top's block staging (the top is RTL around the
partition's netlist). That wrapper's clock is gated by valid and is stopped
while the core is in reset, so its first edge after reset compares with the
random values of its last edge before reset. The partition keeps its memory
clock running in reset for this reason; the top's memory clock gates need
the same. Until then gatesim stays open at both levels.
