source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(ECO_REPORT)
file mkdir [file dirname $report]
set report_file [open $report w]

proc note {text} {
  puts $text
  puts $::report_file $text
  flush $::report_file
}

proc slack_line {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  note [format "%-28s setup %8.1f ps  hold %8.1f ps  tns %8.1f ps" $label $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

# the frozen layout as signed off
read_spef $::env(ECO_FROZEN_SPEF)
slack_line "frozen layout"

global_route -start_incremental
source $::env(ECO_CHANGES)

# nets by reference: the net on a pin of the layout, a port's net, or a net of the patch
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# the layout keeps the brackets of an escaped name escaped, as it read them from the netlist
proc layout_name {name} {
  regsub -all {([][])} $name {\\\1} escaped
  return $escaped
}

proc lookup_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [layout_name $name]]
  }
  return $inst
}

proc find_inst {name} {
  set inst [lookup_inst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "instance $name is not in the layout"
  }
  return $inst
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "$inst_name has no pin $pin"
  }
  return $iterm
}

proc ref_net {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    net {
      set net [$::block findNet $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
      }
    }
    pin {
      set iterm [find_pin $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[string map {/ _ [ _ ] _ . _ $ _} $name]_$pin]
        $iterm connect $net
      }
    }
  }
  if {$net eq "NULL"} {
    utl::error ECO 3 "no net for $ref"
  }
  return $net
}

proc attach {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# new cells; flip-flops take their scan twin, as in the floorplan
set new_insts {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name
  regsub {^DFFHQNx([1-3])_} $master_name {SDFHx\1_} master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 4 "no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master [layout_name $name]]
}

# every reference is found before a cell goes
set plan {}
foreach connect $eco_connects {
  lassign $connect name pin ref
  lappend plan [list pin [find_pin $name $pin] [ref_net $ref]]
}
foreach rewire $eco_rewired {
  lassign $rewire name pin ref
  if {$name eq "<port>"} {
    lappend plan [list port [$block findBTerm $pin] [ref_net $ref]]
  } else {
    lappend plan [list pin [find_pin $name $pin] [ref_net $ref]]
  }
}
foreach item $plan {
  lassign $item kind term net
  if {$kind eq "port"} {
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
  } else {
    attach $term $net
  }
}

foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
note "cells added [llength $new_insts], removed [llength $eco_removed], endpoints rewired [llength $eco_rewired]"

# placement: each new cell starts at the middle of what it connects to, near the logic it joins
set core [$block getCoreArea]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set located [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || ([dict exists $new_names $name] && ![dict exists $located $name])} {
          continue
        }
        lassign [inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $located [$inst getName]]} {
    utl::error ECO 5 "[$inst getName] connects to nothing placed"
  }
}

# new flip-flops: the clock net and scan enable of the nearest flip-flop of their clock, and a place
# in its chain, ahead of it
set groups [dict create {*}[concat {*}$eco_clock_groups]]
foreach register $eco_registers {
  lassign $register name pin group
  set inst [find_inst $name]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach peer_name [dict get $groups $group] {
    set peer [lookup_inst $peer_name]
    if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 6 "no scan flip-flop on the clock of $name"
  }
  attach [$inst findITerm $pin] [[$best findITerm CLK] getNet]
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]
  attach [$inst findITerm SI] [[$best findITerm SI] getNet]
  attach [$best findITerm SI] [[$inst findITerm QN] getNet]
  note "$name clocked and scanned with [$best getName]"
}

# fill and decap give way around each new cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend spacers [[$inst getBBox] yMin] $inst
  }
}
set freed 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 16 * $site_width}]
  set x1 [expr {[$box xMax] + 16 * $site_width}]
  set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
  for {set offset -2} {$offset <= 2} {incr offset} {
    set y [expr {[$core yMin] + ($row + $offset) * $row_height}]
    if {![dict exists $spacers $y]} {
      continue
    }
    set kept {}
    foreach other [dict get $spacers $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1} {
        odb::dbInst_destroy $other
        incr freed
      } else {
        lappend kept $other
      }
    }
    dict set spacers $y $kept
  }
}
note "fill cells taken out: $freed"

# legalize: only the new cells may move
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $movable] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  check_placement
}
legalize $new_names
global_connect

# routes: wires of every touched net go, and the router takes them up again
proc reroute {} {
  set count 0
  dict for {name net} $::touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  note "nets rerouted: $count"
  set ::touched [dict create]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

set start [clock seconds]
reroute
note "routed in [expr {[clock seconds] - $start}] s"

define_process_corner -ext_model_index 0 X
proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_check.spef
  write_spef $spef
  read_spef $spef
  return [slack_line $label]
}
lassign [extracted_slack "after the ECO"] setup hold

# repair only where the patch lost slack; repair cells are legalized like the patch's own
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # cells that were there before keep their place: the repair's buffers find room of their own and do
  # not push them aside
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  # the patch's own cells may take any size; the others keep their footprint, so that only the patch's
  # cells and the repair's buffers need a place
  if {$setup < 0} {
    foreach inst [$block getInsts] {
      if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    repair_timing -setup -skip_cell_moves
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    if {[sta::worst_slack -max] < 0} {
      repair_timing -setup -skip_cell_moves -match_cell_footprint
    }
  }
  if {$hold < 0} {
    repair_timing -hold -skip_cell_moves -match_cell_footprint -hold_margin 0
  }
  set added [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set added $name 1
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        $inst setPlacementStatus PLACED
      }
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  note "repair added [dict size $added] cells and resized $resized"
  legalize [dict merge $added $new_names]
  global_connect
  reroute
  extracted_slack "after repair"
}

# fill, as the flow places it after routing
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
file delete $::env(RESULTS_DIR)/eco_check.spef
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report_file
