.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Static IR drop (ir check of each level's whole sign-off in make signoff at bd70a0d)
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - top, feed points to partition pins
     - 1.0%
     - 0.248% (2.97 mV), estimate
     - 0.238% (2.85 mV), estimate
   * - partition, its supply pins to its cells
     - 1.5%
     - 0.021% (0.248 mV)
     - 0.021% (0.249 mV)
   * - sum
     - 2.5%
     - 0.268%
     - 0.259%
