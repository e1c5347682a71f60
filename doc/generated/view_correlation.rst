.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Optimism of the views against flat timing, ns (view-correlation check in make signoff at 35e851b)
   :header-rows: 1

   * - ports, check
     - slow, worst port
     - fast, worst port
   * - outputs, hold
     - 0.027 (``out_data[33]``)
     - 0.009 (``out_data[33]``)
   * - outputs, setup
     - 0.000 (``ring_so``)
     - 0.000 (``sts_slot_release``)
   * - inputs, hold
     - 0.000 (``bc_data[112]``)
     - 0.000 (``bc_data[39]``)
   * - inputs, setup
     - 0.011 (``scan_in[0]``)
     - 0.008 (``scan_in[0]``)
