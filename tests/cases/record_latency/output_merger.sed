s/assign request = (|record_req) ? record_req : row_req;/assign request = record_req | row_req;/
