.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Insertion delay and port register skew, ns (clocks check of each level's whole sign-off in make signoff at 35e851b)
   :header-rows: 1

   * - level
     - clock, modes
     - slow, 1.08 V 125 C
     - typical, 1.20 V 25 C
     - fast, 1.32 V -40 C
     - skew at slow, typical, fast
   * - top
     - ``core_clk``, func and bist
     - 3.881
     - 2.425
     - 1.620
     - 0.260, 0.159, 0.105
   * - top
     - ``ring_clk``, func and bist
     - 4.375
     - 2.676
     - 1.731
     - 0.021, 0.012, 0.009
   * - top
     - ``scan_clk``, shift
     - 3.890
     - 2.430
     - 1.622
     - 0.506, 0.259, 0.117
   * - partition
     - ``core_clk``, func and bist
     - 1.429
     - 0.901
     - 0.613
     - 0.071, 0.043, 0.020
   * - partition
     - ``ring_clk``, func and bist
     - 1.416
     - 0.894
     - 0.610
     - 0.013, 0.012, 0.012
   * - partition
     - ``scan_clk``, shift
     - 1.428
     - 0.901
     - 0.613
     - 0.294, 0.188, 0.128
