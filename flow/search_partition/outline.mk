# outline frozen at RTL freeze, from the synthesis of 6e59023 by scripts/outline.py partition
# (14,010 cells, 3,399 flops as scan flops, 3 macros, 52.23% utilization); the derivation is in
# doc/plan.rst and make outline-derivation repeats it
export DIE_AREA = 0 0 1264.8 846.72
export CORE_AREA = 4.8 3.78 1260.0 842.94
