.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Figures of the timing views, ns (views of make signoff at c240473)
   :header-rows: 1

   * - figure
     - ports
     - slow
     - slow bound
     - fast
     - fast bound
   * - insertion delay *L*, early and late arc
     - ``core_clk``
     - 1.042, 1.454
     -
     - 0.453, 0.623
     -
   * - insertion delay *L*, early and late arc
     - ``ring_clk``
     - 1.377, 1.405
     -
     - 0.592, 0.613
     -
   * - clock-to-output, late, largest
     - bus outputs
     - 2.343 (``out_data[25]``)
     - 3.698
     - 0.949 (``out_data[25]``)
     - 3.109
   * - clock-to-output, early, smallest
     - bus outputs
     - 1.959 (``sts_slot_release``)
     - 1.504
     - 0.825 (``out_data[36]``)
     - 0.673
   * - setup, range
     - bus inputs
     - -0.720 to 0.421 (``bc_valid``)
     - 1.202
     - -0.316 to 0.117 (``bc_valid``)
     - 2.033
   * - hold, range
     - bus inputs
     - 0.809 to 0.997 (``bc_data[47]``)
     - 0.992
     - 0.342 to 0.426 (``bc_data[47]``)
     - 0.403
   * - clock-to-output, early to late
     - test outputs
     - 1.997 to 2.207
     - 1.504, 3.698
     - 0.841 to 0.917
     - 0.673, 3.109
   * - setup, range
     - ``scan_in``, ``bist_start``
     - -0.631 to 0.055
     - 1.202
     - -0.301 to -0.064
     - 2.033
   * - hold at ``core_clk``, range
     - test inputs except ``test_mode``
     - 0.197 to 0.916 (``scan_in[0]``)
     - 0.992
     - 0.169 to 0.414 (``bist_start``)
     - 0.403
   * - clock-to-output, early to late
     - ``ring_so``
     - 1.968 to 1.983
     - 1.455, 21.177
     - 0.837 to 0.843
     - 0.663, 20.392
   * - setup, range
     - ring inputs except ``ring_update``
     - -0.222 to 4.351 (``ring_shift``)
     - 18.395
     - -0.147 to 1.683 (``ring_shift``)
     - 19.187
   * - hold, range
     - ring inputs except ``ring_update``
     - 0.264 to 0.623 (``ring_si``)
     - 1.327
     - 0.142 to 0.303 (``ring_si``)
     - 0.542
   * - setup arc at ``core_clk``, at ``ring_clk``
     - ``core_rst_n``
     - 0.378, -0.098
     -
     - 0.109, -0.068
     -
   * - minimum period, ``core_clk`` and ``ring_clk``
     -
     - 5.808, 5.535
     -
     - 2.474, 2.308
     -
   * - input capacitance, pF
     - bus inputs
     - 0.0046 to 0.1965 (``bc_data[66]``)
     -
     - 0.0046 to 0.1551 (``bc_data[66]``)
     -
   * - input capacitance, pF
     - ``core_clk``, ``ring_clk``
     - 0.0135, 0.0068
     -
     - 0.0145, 0.0068
     -
