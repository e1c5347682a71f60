# the tree builder spends skew on timing unless a limit bounds it
CTS_TOOL_ARGS = -max_skew $(CTS_SKEW_LIMIT)

# hold repair on a routed database mends only the ends that miss its margin, and pads none of
# the ends that meet it
ECO_HOLD_TOOL_ARGS = -hold_missed_only
