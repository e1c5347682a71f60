First placement of both levels
==============================

Both levels were taken through detailed placement at 7.14 ns with scan flops,
clock gates, 5% derates and 0.2 ns uncertainty, with ``COLUMNS`` still at 32.
The flow SDC then timed ``scan_en`` and ``test_mode`` as core-clock inputs at
45% of the period.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - synthesized cells, flops
     - 20,193, 4,370
     - 8,153, 3,697
   * - placed cells
     - 24,291
     - 13,380
   * - starting utilization
     - 51.98%
     - sparse
   * - WNS, TNS, flow SDC
     - +0.026, 0
     - -6.66, -2,798
   * - WNS, TNS, func mode
     - +0.96, 0
     - -0.90, -3.1
   * - routability, peak
     - no overflow, 85%
     - no overflow, 105% in the west ingress lane

Paths that limited it:

* Partition, flow SDC: ``test_mode`` through the reset bypass mux into the
  reset pins of the columns (a recovery check), although ``test_mode`` is
  static in every mode that is signed off.
* Top, flow SDC: ``scan_en`` to the scan-enable pins of the strip buffer's
  registers, -6.66 ns, where repair had strung about 70 buffers into a chain.
* Top, func mode: the released core reset into ``u_partition0/core_rst_n``
  (-0.90 ns), ``s_cur_tvalid`` through eight levels into the ingress
  ``tready`` flop (-0.77 ns) and ``m_out_tready`` into the merger (-0.27 ns).

The pixel channel of the partition (794 x 671 um) was 47.8% full. 540 nets
crossed the channel's mouth against 3,194 horizontal Metal3 and Metal5
tracks, 17% of them, far below the 90 to 130% that the plan's review had
feared before the first tree stages were moved into the channel. Without pin
registers fixed beside the SRAMs, 39 of 160 DOUT capture flops were placed
more than 50 um from their pins (up to 225 um), so the flow now fixes them at
the pins before global placement. Logic that served north and south was
drawn into the channel between partitions and overflowed there (304%), so
the channels became hard placement blockages.

Fixes that followed: a separate flow SDC holding ``test_mode`` at 0 and
cutting setup on ``scan_en`` and ``bist_en`` with written reasons, a balanced
fanout tree for ``scan_en``, and the top's RTL with a retiming register on
the partition reset and registered stream controls.
