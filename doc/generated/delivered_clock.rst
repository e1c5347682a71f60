.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Clock delivered by the top, ns (delivered-clock check in make signoff at bd70a0d, on both levels' sign-off netlists and extraction)
   :header-rows: 1

   * - pin
     - arrival, slow
     - arrival, fast
     - slew, slow
     - partition registers less the other end, slow and fast
   * - ``u_partition0/core_clk``
     - 2.323
     - 1.087
     - 0.060
     - -0.099, -0.041
   * - ``u_partition1/core_clk``
     - 2.350
     - 1.086
     - 0.045
     - -0.094, -0.053
   * - ``u_partition2/core_clk``
     - 2.281
     - 1.070
     - 0.075
     - -0.047, -0.071
   * - ``u_partition3/core_clk``
     - 2.148
     - 1.064
     - 0.039
     - -0.195, -0.055
   * - ``u_partition0/ring_clk``
     - 2.308
     - 0.940
     - 0.046
     - -0.259, -0.081
   * - ``u_partition1/ring_clk``
     - 2.303
     - 0.940
     - 0.057
     - -0.102, -0.036
   * - ``u_partition2/ring_clk``
     - 2.517
     - 1.030
     - 0.077
     - +0.022, +0.015
   * - ``u_partition3/ring_clk``
     - 2.510
     - 1.016
     - 0.054
     - +0.092, +0.030
