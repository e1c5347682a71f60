.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Flat timing, register paths, ns (flat-timing check in make signoff at 35e851b, on both levels' sign-off netlists and extraction)
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func
     - +0.056
     - +2.208
     - +0.232
     - +0.088
   * - bist
     - +0.056
     - +2.208
     - +0.232
     - +0.088
   * - shift
     - +15.907
     - +18.350
     - +0.364
     - +0.104
