.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Scan chains (final netlists of make signoff at 35e851b)
   :header-rows: 1

   * - chain
     - top segment, flops
     - top segment clocks, flops
     - latches in the top segment
     - latch at the partition pin, clock
     - partition segment
     - chain, flops
   * - 0
     - 231
     - ``core_clk``
     - 2
     - ``scan_lockup_0_2``, ``core_clk``
     - ``u_partition0`` segment 0
     - 1,081
   * - 1
     - 231
     - ``core_clk``
     - 2
     - ``scan_lockup_1_2``, ``core_clk``
     - ``u_partition0`` segment 1
     - 1,082
   * - 2
     - 231
     - ``core_clk``
     - 1
     - ``scan_lockup_2_1``, ``core_clk``
     - ``u_partition0`` segment 2
     - 1,100
   * - 3
     - 231
     - ``core_clk`` 189, ``ring_clk`` 42
     - 4
     - ``scan_lockup_3_4``, ``ring_clk``
     - ``u_partition0`` segment 3
     - 1,078
   * - 4
     - 231
     - ``core_clk`` 208, ``ring_clk`` 23
     - 4
     - ``scan_lockup_4_4``, ``core_clk``
     - ``u_partition1`` segment 0
     - 1,081
   * - 5
     - 231
     - ``core_clk``
     - 0
     - ``scan_lockup_5_0``, ``core_clk``
     - ``u_partition1`` segment 1
     - 1,082
   * - 6
     - 231
     - ``core_clk``
     - 4
     - ``scan_lockup_6_4``, ``core_clk``
     - ``u_partition1`` segment 2
     - 1,100
   * - 7
     - 231
     - ``core_clk``
     - 4
     - ``scan_lockup_7_4``, ``core_clk``
     - ``u_partition1`` segment 3
     - 1,078
   * - 8
     - 231
     - ``core_clk``
     - 4
     - ``scan_lockup_8_4``, ``core_clk``
     - ``u_partition2`` segment 0
     - 1,081
   * - 9
     - 231
     - ``core_clk``
     - 2
     - ``scan_lockup_9_2``, ``core_clk``
     - ``u_partition2`` segment 1
     - 1,082
   * - 10
     - 231
     - ``core_clk``
     - 5
     - ``scan_lockup_10_5``, ``core_clk``
     - ``u_partition2`` segment 2
     - 1,100
   * - 11
     - 231
     - ``core_clk``
     - 3
     - ``scan_lockup_11_3``, ``core_clk``
     - ``u_partition2`` segment 3
     - 1,078
   * - 12
     - 231
     - ``core_clk``
     - 4
     - ``scan_lockup_12_4``, ``core_clk``
     - ``u_partition3`` segment 0
     - 1,081
   * - 13
     - 231
     - ``core_clk``
     - 3
     - ``scan_lockup_13_3``, ``core_clk``
     - ``u_partition3`` segment 1
     - 1,082
   * - 14
     - 231
     - ``core_clk``
     - 3
     - ``scan_lockup_14_3``, ``core_clk``
     - ``u_partition3`` segment 2
     - 1,100
   * - 15
     - 232
     - ``core_clk``
     - 3
     - ``scan_lockup_15_3``, ``core_clk``
     - ``u_partition3`` segment 3
     - 1,079
