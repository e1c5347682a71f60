/m_out_tuser <= 1'b0;/d
