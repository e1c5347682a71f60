.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Partition segments (final netlist of make signoff at 35e851b)
   :header-rows: 1

   * - segment
     - flops
     - clocks, flops
     - lockup latches
   * - 0
     - 850
     - ``core_clk``
     - 1
   * - 1
     - 851
     - ``core_clk``
     - 2
   * - 2
     - 869
     - ``core_clk``
     - 3
   * - 3
     - 847
     - ``core_clk`` 639, ``ring_clk`` 208
     - 18
