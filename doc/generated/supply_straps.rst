.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: TopMetal2 supply straps (top's final layout in make signoff at 35e851b)
   :header-rows: 1

   * - net
     - straps
     - width
     - centres, y
     - feed points
   * - ``VDD``
     - 32, across the die
     - 6.0 um
     - 32.72 to 1,892.72 um, every 60 um
     - both ends of every strap, x 3.0 and 3,106.6 um
   * - ``VSS``
     - 33, across the die
     - 6.0 um
     - 20.72 to 1,940.72 um, every 60 um
     - both ends of every strap, x 3.0 and 3,106.6 um
