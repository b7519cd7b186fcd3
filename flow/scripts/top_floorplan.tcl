set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign $::env(TOP_INNER_CORNER) corner_x corner_y
set notch [list [ord::microns_to_dbu $corner_x] [ord::microns_to_dbu $corner_y] [$die xMax] [$die yMax]]

# M6 tracks share the M4 offset, so that partitions with pins on both layers
# land on track in the y-mirrored orientations (S, FS) as well as in N and FN
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# rows end at the notch, also the row whose top rail runs along its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch 1]} continue
  set site [$row getSite]
  set sites [expr {([lindex $notch 0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# notch blockages on every layer
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

# pins, evenly spread along an edge segment and snapped to the layer's tracks
proc place_edge_pins {names layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    if {$x0 == $x1} {
      lassign [$grid getGridPatternY 0] origin lines step
      set track [expr {round(([ord::microns_to_dbu $y] - $origin) / double($step)) * $step + $origin}]
      set y [ord::dbu_to_microns $track]
      set size {0.24 0.024}
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
      set track [expr {round(([ord::microns_to_dbu $x] - $origin) / double($step)) * $step + $origin}]
      set x [ord::dbu_to_microns $track]
      set size {0.024 0.24}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc lane_bits {lane} {
  set bits {}
  foreach {bus width} {att_req_valid 1 att_req_ready 1 att_req_slot 8 att_req_beat 3 att_rsp_valid 1 att_rsp_ready 1 att_rsp_data 256 att_rsp_par 32} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
  }
  return $bits
}

set edge_half 0.12

# pins on the notch edges keep a spacing from its blockage
set notch_gap 0.096

# attention lanes on the west edge of the elbow, lane 0 to the north
set lane_height [expr {($corner_y - 8.0) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$corner_y - 4.0 - $lane * $lane_height}]
  place_edge_pins [lane_bits $lane] M4 $edge_half $top $edge_half [expr {$top - $lane_height}]
}

# fill and scan on the south edge, scan at the east end
place_edge_pins [port_bits fill_*] M5 4.0 $edge_half [expr {$corner_x - 32.0}] $edge_half
place_edge_pins [concat [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]] M5 [expr {$corner_x - 28.0}] $edge_half [expr {$corner_x - 4.0}] $edge_half

# clock and reset at the inner corner, packets in on the north arm notch edge
set notch_x [expr {$corner_x - $notch_gap - $edge_half}]
place_edge_pins {clk rst_n} M4 $notch_x [expr {$corner_y + 1.0}] $notch_x [expr {$corner_y + 3.0}]
place_edge_pins [port_bits pkt_in_*] M4 $notch_x [expr {$corner_y + 6.0}] $notch_x [expr {$corner_y + 40.0}]

# packets out on the east arm notch edge
set notch_y [expr {$corner_y - $notch_gap - $edge_half}]
place_edge_pins [port_bits pkt_out_*] M5 [expr {$corner_x + 2.0}] $notch_y [expr {$corner_x + 22.0}] $notch_y
