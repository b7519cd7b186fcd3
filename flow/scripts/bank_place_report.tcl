set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram_256x128.lib
set stage 3_place
if {[info exists ::env(BANK_STAGE)]} {
  set stage $::env(BANK_STAGE)
}
read_db $::env(BANK_RESULTS)/$stage.odb

# after the tree, port budgets count from its mean arrival
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc constraints/kvc_bank.$::env(BANK_MODE).sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(BANK_MODE), slow corner, placement parasitics, $stage"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# legality and supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "unconnected supply pins: $open"
if {$open > 0} {
  error "$open supply pins are not on a supply net"
}
