# outline from the partition's by scripts/outline.py top (2x2 partitions, columns and strips of
# flow/floorplan.mk, 1.6 to 1); the derivation is in the plan, section "Derivations", and make outline-derivation
# repeats it
export DIE_AREA = 0 0 3364.0 2117.2
export CORE_AREA = 10.08 11.34 3353.76 2105.46
