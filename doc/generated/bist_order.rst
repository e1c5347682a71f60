.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: BIST order (macro places from the top's final layout of make signoff at 35e851b)
   :header-rows: 1

   * - controller
     - order
     - macro instance
     - macro
     - place, lower-left corner, um
     - cycles
     - result bit, frame and stream
   * - top (``u_march_bist``)
     - 1
     - ``u_strip_buffer.u_reference.g_macro.u_macro``
     - 256x64
     - 191.04, 999.22, R90
     - 0 to 2,562
     - top 26, stream 826
   * -
     - 2
     - ``u_strip_buffer.u_background.g_macro.u_macro``
     - 256x64
     - 191.04, 174.74, MYR90
     - 2,562 to 5,124
     - top 27, stream 827
   * -
     - 3
     - ``u_block_staging.g_staging[0].u_staging.g_macro.u_macro``
     - 256x32
     - 62.40, 999.22, R270
     - 5,124 to 7,686
     - top 28, stream 828
   * -
     - 4
     - ``u_block_staging.g_staging[1].u_staging.g_macro.u_macro``
     - 256x32
     - 62.40, 542.58, MXR90
     - 7,686 to 10,248
     - top 29, stream 829
   * - ``u_partition0/u_bist``
     - 1
     - ``u_partition0/u_window.u_reference.g_macro.u_macro``
     - 256x64
     - 404.64, 1,725.88, R0
     - 2 to 2,564
     - P0 2, stream 602
   * -
     - 2
     - ``u_partition0/u_window.u_background.g_macro.u_macro``
     - 256x64
     - 404.64, 1,005.50, MX
     - 2,564 to 5,126
     - P0 3, stream 603
   * -
     - 3
     - ``u_partition0/u_current.u_current.g_macro.u_macro``
     - 256x32
     - 1,243.20, 1,005.50, MX
     - 5,126 to 7,688
     - P0 4, stream 604
   * - ``u_partition1/u_bist``
     - 1
     - ``u_partition1/u_window.u_reference.g_macro.u_macro``
     - 256x64
     - 1,699.68, 1,725.88, R0
     - 2 to 2,564
     - P1 2, stream 402
   * -
     - 2
     - ``u_partition1/u_window.u_background.g_macro.u_macro``
     - 256x64
     - 1,699.68, 1,005.50, MX
     - 2,564 to 5,126
     - P1 3, stream 403
   * -
     - 3
     - ``u_partition1/u_current.u_current.g_macro.u_macro``
     - 256x32
     - 2,538.24, 1,005.50, MX
     - 5,126 to 7,688
     - P1 4, stream 404
   * - ``u_partition2/u_bist``
     - 1
     - ``u_partition2/u_window.u_reference.g_macro.u_macro``
     - 256x64
     - 404.64, 128.78, MX
     - 2 to 2,564
     - P2 2, stream 2
   * -
     - 2
     - ``u_partition2/u_window.u_background.g_macro.u_macro``
     - 256x64
     - 404.64, 849.16, R0
     - 2,564 to 5,126
     - P2 3, stream 3
   * -
     - 3
     - ``u_partition2/u_current.u_current.g_macro.u_macro``
     - 256x32
     - 1,243.20, 849.16, R0
     - 5,126 to 7,688
     - P2 4, stream 4
   * - ``u_partition3/u_bist``
     - 1
     - ``u_partition3/u_window.u_reference.g_macro.u_macro``
     - 256x64
     - 1,699.68, 128.78, MX
     - 2 to 2,564
     - P3 2, stream 202
   * -
     - 2
     - ``u_partition3/u_window.u_background.g_macro.u_macro``
     - 256x64
     - 1,699.68, 849.16, R0
     - 2,564 to 5,126
     - P3 3, stream 203
   * -
     - 3
     - ``u_partition3/u_current.u_current.g_macro.u_macro``
     - 256x32
     - 2,538.24, 849.16, R0
     - 5,126 to 7,688
     - P3 4, stream 204
