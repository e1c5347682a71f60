s/assign handover = (result_valid | result_pending) \& ~prediction_busy;/assign handover = result_pending \& ~prediction_busy;/
