.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Static IR drop (ir check of each level's whole sign-off in make signoff at 35e851b)
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - top, feed points to partition pins
     - 1.0%
     - 0.224% (2.69 mV), estimate
     - 0.245% (2.94 mV), estimate
   * - partition, its supply pins to its cells
     - 1.5%
     - 0.024% (0.288 mV)
     - 0.023% (0.276 mV)
   * - sum
     - 2.5%
     - 0.248%
     - 0.268%
