.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Outline and pins (top's final layout in make signoff at 35e851b)
   :header-rows: 1

   * - pins, in order along the edge
     - side
     - layer, pitch
     - position, um
   * - outline
     -
     -
     - 3,109.60 by 1,958.44
   * - ``s_ref_tdata[0]`` to ``[63]``, reference half
     - west
     - Metal3, 2.52 um
     - y 1,310.40 down to 1,151.64
   * - ``s_ref_tvalid``, ``s_ref_tready``, ``s_ref_tlast``, ``s_ref_tuser``,
       ``s_cur_tvalid``, ``s_cur_tready``, ``s_cur_tlast``, ``s_cur_tuser``
     - west
     - Metal3, 2.52 um
     - y 1,149.12 down to 1,131.48
   * - ``s_cur_tdata``, bits ``k`` and ``64+k`` side by side from ``k`` = 0
     - west
     - Metal3, 2.52 um
     - y 1,128.96 down to 808.92
   * - ``s_ref_tdata[64]`` to ``[127]``, background half
     - west
     - Metal3, 2.52 um
     - y 806.40 down to 647.64
   * - ``m_out_tdata[0]`` to ``[127]``
     - east
     - Metal3, 2.52 um
     - y 1,146.60 down to 826.56
   * - ``m_out_tvalid``, ``m_out_tready``, ``m_out_tlast``, ``m_out_tuser``,
       ``m_out_tid[0]``, ``m_out_tid[1]``
     - east
     - Metal3, 2.52 um
     - y 824.04 down to 811.44
   * - ``core_clk``, ``core_rst_n``, ``ring_capture``, ``ring_clk``,
       ``ring_rst_n``, ``ring_shift``, ``ring_si``, ``ring_so``,
       ``ring_update``, ``scan_en``, ``test_mode``, ``bist_done``, ``bist_en``,
       ``bist_fail``, ``bist_start``
     - south
     - Metal4, 54.24 um
     - x 400.32 to 1,159.68
   * - ``scan_in[0]`` to ``[15]``
     - south
     - Metal4, 54.24 um
     - x 1,213.92 to 2,027.52
   * - ``scan_out[0]`` to ``[15]``
     - south
     - Metal4, 54.24 um
     - x 2,081.76 to 2,895.36
