set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# each scan data pin holds the flop's own output until the chains are stitched after placement,
# so that no data pin is left open or untimed
set replaced 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_hold"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr replaced
}
puts "scan replacement: $replaced flops"
if {$replaced == 0} {
  utl::error FLW 901 "scan replacement found no flop"
}
