set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                   OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                   SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
set stage 3_place
if {[info exists ::env(TOP_STAGE)]} {
  set stage $::env(TOP_STAGE)
}
read_db $::env(TOP_RESULTS)/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# after the tree, port budgets count from its mean arrival
set ::clock_tree_built [string match {[456]_*} $stage]

set reports $::env(TOP_REPORTS)
file mkdir $reports
set summary [open $reports/$stage.summary.txt w]

# timing at the slow corner, both modes
foreach mode {func shift} {
  read_sdc constraints/kvc_top.$mode.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set file $reports/$stage.$mode.txt
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts $summary [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $mode $setup $total $hold]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  check_setup -verbose >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# cells and flavours
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  dict incr counts total
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDFH* $master]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
puts $summary "cells: $counts"

# congestion at the global route estimate
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/route.guide
close $summary
