.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Figures of the timing views, ns (views of make signoff at 35e851b)
   :header-rows: 1

   * - figure
     - ports
     - slow
     - slow bound
     - fast
     - fast bound
   * - insertion delay *L*, early and late arc
     - ``core_clk``
     - 1.049, 1.478
     -
     - 0.455, 0.627
     -
   * - insertion delay *L*, early and late arc
     - ``ring_clk``
     - 1.377, 1.405
     -
     - 0.592, 0.613
     -
   * - clock-to-output, late, largest
     - bus outputs
     - 2.493 (``out_data[25]``)
     - 3.705
     - 0.992 (``out_data[25]``)
     - 3.111
   * - clock-to-output, early, smallest
     - bus outputs
     - 1.966 (``sts_slot_release``)
     - 1.528
     - 0.829 (``out_data[36]``)
     - 0.677
   * - setup, range
     - bus inputs
     - -0.724 to 0.447 (``bc_valid``)
     - 1.178
     - -0.318 to 0.127 (``bc_valid``)
     - 2.029
   * - hold, range
     - bus inputs
     - 0.822 to 1.002 (``bc_data[47]``)
     - 0.999
     - 0.343 to 0.428 (``bc_data[47]``)
     - 0.405
   * - clock-to-output, early to late
     - test outputs
     - 2.009 to 2.211
     - 1.528, 3.705
     - 0.845 to 0.918
     - 0.677, 3.111
   * - setup, range
     - ``scan_in``, ``bist_start``
     - -0.646 to 0.028
     - 1.178
     - -0.303 to -0.074
     - 2.029
   * - hold at ``core_clk``, range
     - test inputs except ``test_mode``
     - 0.171 to 0.933 (``scan_in[0]``)
     - 0.999
     - 0.161 to 0.416 (``bist_start``)
     - 0.405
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
     - 0.374, -0.098
     -
     - 0.108, -0.068
     -
   * - minimum period, ``core_clk`` and ``ring_clk``
     -
     - 6.490, 5.535
     -
     - 2.541, 2.308
     -
   * - input capacitance, pF
     - bus inputs
     - 0.0046 to 0.1974 (``bc_data[66]``)
     -
     - 0.0046 to 0.1558 (``bc_data[66]``)
     -
   * - input capacitance, pF
     - ``core_clk``, ``ring_clk``
     - 0.0135, 0.0068
     -
     - 0.0145, 0.0068
     -
