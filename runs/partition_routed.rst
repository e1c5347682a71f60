Partition routed
================

The partition was taken from its placed database through the clock tree,
repair at both corners, global and detailed routing, fill and GDS (layout of
15:23 at commit b8f4b0e's scripts). The picture is
``search_partition_routed.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, area
     - 18,306, 358,186 um2 (56% of the core with the macros)
   * - setup WNS, TNS, slow corner, the flow's extraction
     - +0.706 ns, 0
   * - hold WNS, slow and fast
     - +0.212 ns, +0.080 ns
   * - core_clk latency, skew at the slow corner
     - 1.56 to 1.84 ns, 0.28 ns
   * - ring_clk latency, skew at the slow corner
     - 1.70 to 1.90 ns, 0.20 ns
   * - router violations after detailed routing
     - 0

The tree holds the lockstep pair and its capture flops on one leaf group
behind the memory gate. A setup skew of 1.45 ns is reported from the flops
to the memory gate's clock pin, which is the gate's enable check, not a
data path. With the flow's SDC the shift paths are not repaired, so a
second hold repair against the shift constraints follows the tree.

The project's own checks on this layout (and the top of the same time):
``sram-slack`` passes with 1.061 ns on the reference window's read against
0.714 ns. ``flat-timing`` fails on a hold of -0.30 ns at the slow corner
(-0.12 ns at the fast one) at ``A_BIST_DIN`` of partition 0's reference
window, which the partition's own sign-off timing does not show; every path
across the partition boundary passes. ``idle-power`` fails: idle
standard-cell power is 18.9% of full load against 15%, with 600 flops of
each partition on free-running clocks, half of them the ring snapshot. The
whole sign-off of the partition had not ended when these figures were
taken.
