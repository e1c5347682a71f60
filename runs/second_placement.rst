Second placement, scan stitched
===============================

Both levels were placed again from committed files at ``COLUMNS`` = 16, with
the flow SDC of the first run's fixes, scan chains stitched by location
after global placement and the partition's views written one corner per
session.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - placed cells, scan flops
     - 16,967, 3,399
     - 12,817, 3,697
   * - core, utilization after placement
     - 1,261.4 x 842.9 um, 53.9%
     - 3,101.8 x 1,927.8 um
   * - WNS, TNS (flow SDC and func mode alike)
     - +1.181, 0
     - +0.476, 0
   * - worst path
     - reference window read into ``dout_q[17]``
     - end latch of a top scan segment into ``u_partition1/scan_in[1]``
   * - scan chains
     - 4 of 847 to 851 flops, 10 lockup latches
     - 16 of 231 to 232 top flops, 60 lockup latches
   * - ``scan_en`` tree
     - 587 buffers, depth 8, 5.3 ns
     - 645 buffers, depth 11, 6.4 ns

The worst functional path of the top was the strip buffer's read into its
capture flops (+1.19 ns), and the reset recovery paths had +2.4 ns in the
partition and +1.4 ns at the top. Both levels meet the placed target of
-0.36 ns. Hold was repaired with ideal clocks only; the lockup latch count of
the partition moved from 9 to 10 between two runs of the same scripts, which
points at the multi-threaded global placement not repeating exactly.
