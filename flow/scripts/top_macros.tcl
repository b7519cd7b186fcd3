set block [ord::get_db_block]
lassign $::env(TOP_INNER_CORNER) corner_x corner_y
set channel $::env(TOP_ARM_CHANNEL)

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set banks [instances_of kvc_bank]
if {[llength $banks] != 4} {
  utl::error FLW 1 "expected four kvc_bank instances, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set north_x [expr {$corner_x - $bank_width}]
if {$north_x < 0 || 2 * $bank_height + $channel > $corner_y} {
  utl::error FLW 2 "kvc_bank ($bank_width x $bank_height) does not fit the arms of the floorplan"
}

# north arm: fronts face east onto the notch channel, u_bank0 at the tip
# east arm: fronts face west onto the elbow, u_bank3 on the south edge
set upper_y [expr {$bank_height + $channel}]
dict set plan u_bank0 [list 0 [expr {$corner_y + $upper_y}] MY]
dict set plan u_bank1 [list 0 $corner_y R180]
dict set plan u_bank2 [list $corner_x $upper_y R0]
dict set plan u_bank3 [list $corner_x 0 MX]
foreach inst $banks {
  lassign [dict get $plan [$inst getName]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the north arm channel is kept for the partition buses: a soft blockage keeps the packet logic, which
# its pins pull north, out of it and out of its mouth in global placement, while buffers may still be
# placed there
set mouth 10.8
set front 0
foreach name {u_bank0 u_bank1} {
  set front [expr {max($front, [[[$block findInst $name] getBBox] xMax])}]
}
set die [$block getDieArea]
set channel_blockage [odb::dbBlockage_create $block $front [ord::microns_to_dbu [expr {$corner_y - $mouth}]] \
  [ord::microns_to_dbu $corner_x] [$die yMax]]
$channel_blockage setSoft

# below the channel's mouth the crossbar input registers of both north-arm partitions gather, where
# the partitions' buses turn west out of the channel; at full density the sixth route's global route
# overflowed there (x 140 to 170, y 200 to 246), so cells may take at most a quarter of the area from
# 50 um west of the fronts to the inner corner and 80 um down (a cap over half that area left the
# buses' turn crowded just west of it)
set mouth_blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {[ord::dbu_to_microns $front] - 50.0}]] \
  [ord::microns_to_dbu [expr {$corner_y - 80.0}]] [ord::microns_to_dbu $corner_x] [ord::microns_to_dbu [expr {$corner_y - $mouth}]]]
$mouth_blockage setMaxDensity 25

# slot map and descriptor queue side by side under the inner corner, pins to the west, so that together
# they close only 42 um of the elbow's east-west routes, with 22 um before the slot map's pins. Their tops
# stay 60 um below u_bank1, clear of u_bank2's response pins. At 40 um that bus crossed both macros on
# M6 alone and overflowed there, and the corridor where the north arm's buses turn west was full.
set row_height 0.27
set site_width 0.054
set top_y [expr {$corner_y - 60.0}]
set macro_x [expr {$corner_x - 36.0}]
foreach master {fakeram7_256x32 fakeregfile_128x64} {
  foreach inst [instances_of $master] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [snap $macro_x $site_width]
    set y [snap [expr {$top_y - $height}] $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set macro_x [expr {$macro_x - 30.0}]
  }
}
