# M8 over the partitions: the mesh carries a partition's current sideways from the bumped M9 straps,
# so each partition gets one 1.2 um strap of each supply in every gap between its M6 pin pairs (VSS
# and VDD 0.096 um apart, every 5.4 um). The landings of the stacks sit on the pins and the straps
# keep 0.6 um clear of them; a pattern of pdngen's own would run through the landings, because the
# four orientations put the pins of the two arms at different phases.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set width [ord::microns_to_dbu 1.2]
set clearance [ord::microns_to_dbu 0.6]
set spacing [ord::microns_to_dbu 1.0]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvc_bank"} {
    continue
  }
  set edges {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M6"} {
        lappend edges [$box yMin] [$box yMax]
      }
    }
  }
  set edges [lsort -integer $edges]
  if {[llength $edges] % 4} {
    utl::error FLW 30 "[$inst getName]: supply pins do not come in VSS and VDD pairs"
  }
  set box [$inst getBBox]
  for {set index 3} {$index + 4 < [llength $edges]} {incr index 4} {
    set low [expr {[lindex $edges $index] + $clearance}]
    set high [expr {$low + 2 * $width + $spacing}]
    if {$high + $clearance > [lindex $edges [expr {$index + 1}]]} {
      utl::error FLW 31 "[$inst getName]: no room for two M8 straps between supply pin pairs"
    }
    foreach name {VSS VDD} {
      set wire [lindex [[$block findNet $name] getSWires] 0]
      odb::dbSBox_create $wire $m8 [$box xMin] $low [$box xMax] [expr {$low + $width}] STRIPE
      set low [expr {$low + $width + $spacing}]
    }
  }
}

# vias from the new straps to the M9 straps that cross them
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen
