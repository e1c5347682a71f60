.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Optimism of the views against flat timing, ns (view-correlation check in make signoff at bd70a0d)
   :header-rows: 1

   * - ports, check
     - slow, worst port
     - fast, worst port
   * - outputs, hold
     - 0.022 (``out_data[37]``)
     - 0.008 (``out_data[37]``)
   * - outputs, setup
     - -0.001 (``ring_so``)
     - -0.001 (``ring_so``)
   * - inputs, hold
     - 0.000 (``ring_shift``)
     - 0.000 (``ring_capture``)
   * - inputs, setup
     - 0.014 (``bc_data[67]``)
     - 0.012 (``bc_data[67]``)
