s/assign request = (|record_req) ? record_req : row_req;/assign request = ((|record_req) \& ~(out_valid_q \& m_out_tuser)) ? record_req : row_req;/
