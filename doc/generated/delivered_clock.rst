.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Clock delivered by the top, ns (delivered-clock check in make signoff at 35e851b, on both levels' sign-off netlists and extraction)
   :header-rows: 1

   * - pin
     - arrival, slow
     - arrival, fast
     - slew, slow
     - partition registers less the other end, slow and fast
   * - ``u_partition0/core_clk``
     - 2.651
     - 1.106
     - 0.030
     - -0.113, -0.014
   * - ``u_partition1/core_clk``
     - 2.498
     - 1.060
     - 0.031
     - -0.249, -0.056
   * - ``u_partition2/core_clk``
     - 2.500
     - 1.060
     - 0.030
     - -0.268, -0.064
   * - ``u_partition3/core_clk``
     - 2.451
     - 1.070
     - 0.030
     - -0.261, -0.030
   * - ``u_partition0/ring_clk``
     - 2.665
     - 1.054
     - 0.043
     - -0.248, -0.071
   * - ``u_partition1/ring_clk``
     - 2.727
     - 1.075
     - 0.043
     - -0.096, -0.050
   * - ``u_partition2/ring_clk``
     - 2.867
     - 1.163
     - 0.070
     - -0.097, -0.022
   * - ``u_partition3/ring_clk``
     - 2.972
     - 1.190
     - 0.058
     - +0.176, +0.071
