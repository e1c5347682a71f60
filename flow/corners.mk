# sign-off extracts once at nominal capacitance and scales it by corner, and the flow's extractions
# for the partition's views and the top's ECO are scaled alike
export SPEF_SCALE_slow = 1.12
export SPEF_SCALE_typ = 1.0
export SPEF_SCALE_fast = 0.88
export SPEF_SCALES = slow $(SPEF_SCALE_slow) typ $(SPEF_SCALE_typ) fast $(SPEF_SCALE_fast)
