.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Flat timing, register paths, ns (flat-timing check in make signoff at bd70a0d, on both levels' sign-off netlists and extraction)
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func
     - +0.107
     - +2.219
     - +0.205
     - +0.044
   * - bist
     - +0.107
     - +2.219
     - +0.205
     - +0.044
   * - shift
     - +16.171
     - +18.481
     - +0.378
     - +0.121
