# a partition's extraction read beneath each of its instances in a flat session. With the default
# reduction to ground, the coupling capacitance on the partition's port nodes is lost beneath an
# instance path, so the boundary nets read light; kept, the coupling counts at its full value, as
# in the partition's own reading and in its timing views. make flat-parasitics checks the result
proc read_partition_parasitics {instances spef} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] -keep_capacitive_coupling $spef
  }
}
