.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Figures of the timing views, ns (views of make signoff at bd70a0d)
   :header-rows: 1

   * - figure
     - ports
     - slow
     - slow bound
     - fast
     - fast bound
   * - insertion delay *L*, early and late arc
     - ``core_clk``
     - 1.288, 1.433
     -
     - 0.543, 0.595
     -
   * - insertion delay *L*, early and late arc
     - ``ring_clk``
     - 1.384, 1.410
     -
     - 0.593, 0.614
     -
   * - clock-to-output, late, largest
     - bus outputs
     - 2.533 (``out_data[25]``)
     - 3.944
     - 0.979 (``out_data[25]``)
     - 3.199
   * - clock-to-output, early, smallest
     - bus outputs
     - 1.909 (``sts_slot_release``)
     - 1.483
     - 0.788 (``sts_slot_release``)
     - 0.645
   * - setup, range
     - bus inputs
     - -0.710 to 0.478 (``blk_valid``)
     - 1.223
     - -0.287 to 0.168 (``blk_valid``)
     - 2.061
   * - hold, range
     - bus inputs
     - 0.817 to 0.992 (``bc_data[70]``)
     - 1.238
     - 0.326 to 0.404 (``blk_addr[0]``)
     - 0.493
   * - clock-to-output, early to late
     - test outputs
     - 1.998 to 2.412
     - 1.483, 3.944
     - 0.808 to 0.952
     - 0.645, 3.199
   * - setup, range
     - ``scan_in``, ``bist_start``
     - -0.632 to 0.133
     - 1.223
     - -0.273 to -0.039
     - 2.061
   * - hold at ``core_clk``, range
     - test inputs except ``test_mode``
     - 0.115 to 0.921 (``bist_start``)
     - 1.238
     - 0.123 to 0.383 (``bist_start``)
     - 0.493
   * - clock-to-output, early to late
     - ``ring_so``
     - 1.970 to 1.984
     - 1.460, 21.184
     - 0.837 to 0.842
     - 0.664, 20.393
   * - setup, range
     - ring inputs except ``ring_update``
     - 0.069 to 4.388 (``ring_shift``)
     - 18.390
     - -0.025 to 1.699 (``ring_shift``)
     - 19.186
   * - hold, range
     - ring inputs except ``ring_update``
     - 0.351 to 0.480 (``ring_rst_n``)
     - 1.334
     - 0.168 to 0.228 (``ring_rst_n``)
     - 0.543
   * - setup arc at ``core_clk``, at ``ring_clk``
     - ``core_rst_n``
     - 0.351, -0.234
     -
     - 0.094, -0.112
     -
   * - minimum period, ``core_clk`` and ``ring_clk``
     -
     - 6.031, 5.674
     -
     - 2.535, 2.365
     -
   * - input capacitance, pF
     - bus inputs
     - 0.0047 to 0.2059 (``bc_data[64]``)
     -
     - 0.0047 to 0.1625 (``bc_data[64]``)
     -
   * - input capacitance, pF
     - ``core_clk``, ``ring_clk``
     - 0.0352, 0.0081
     -
     - 0.0315, 0.0078
     -
