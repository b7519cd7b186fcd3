# the routed top with the changed partition's views: the age pins now load the partition, so the nets
# that drive them are repaired, with every other cell left in place, and rerouted
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_FROZEN_SPEF)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
note [format "frozen top: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
repair_design

# cells that the repair added or resized, and the nets on their pins
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  } else {
    incr resized
  }
  dict set changed $name $inst
}
note "repair added $added cells and resized $resized"
if {![dict size $changed]} {
  utl::error ECO 10 "the repair changed nothing"
}

# fill gives way around the changed cells, and only they move in legalization
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}
foreach inst $spacers {
  set box [$inst getBBox]
  dict for {name cell} $changed {
    set other [$cell getBBox]
    if {[$box xMax] > [$other xMin] - 16 * $site_width && [$box xMin] < [$other xMax] + 16 * $site_width
        && [$box yMax] > [$other yMin] - 1000 && [$box yMin] < [$other yMax] + 1000} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set nets [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
note "nets rerouted: [dict size $nets]"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
note [format "after the change: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
