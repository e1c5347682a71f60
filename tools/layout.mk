# the tree builder spends skew on timing unless a limit bounds it
CTS_TOOL_ARGS = -max_skew $(CTS_SKEW_LIMIT)
