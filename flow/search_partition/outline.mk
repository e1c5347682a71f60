# outline from the synthesis of b55c5fe at 32 columns by scripts/outline.py partition (19,868 cells,
# 4,391 flops as scan flops, 3 macros, 51.90% utilization); the derivation is in the plan, section "Derivations", and
# make outline-derivation repeats it
export DIE_AREA = 0 0 1392.0 926.1
export CORE_AREA = 4.8 3.78 1387.2 922.32
