set top ""
set sdc ""
set out ""
set blackboxes {}
set macro_libs {}
set hierarchy 0
set threads 4
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -blackbox { lappend blackboxes [lindex $argv [incr i]] }
    -macro_lib { lappend macro_libs [lindex $argv [incr i]] }
    -hierarchy { set hierarchy 1 }
    -threads { set threads [lindex $argv [incr i]] }
    default { lappend files $word }
  }
}
if {$top eq "" || $sdc eq "" || $out eq "" || ![llength $files]} {
  error "usage: gatesyn tools/synth.tcl -top T -sdc S -out DIR \[-blackbox M\].. \[-macro_lib L\].. \[-hierarchy\] FILES.."
}
file mkdir $out
set_thread_count $threads

# slow corner, RVT; the first file sets the units, so the macros come last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan flops come in at the floorplan
set_dont_use {DFFHQx4_ASAP7_75t_R SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files

# registers stay as written, for the layout's scan and for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$hierarchy} {
  set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the registers' mean clock arrival, so the tree's depth is not charged to them
set_clock_latency 0 [all_clocks]

# clock gates of the text stay even when their enable is found constant
set gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/$top.results
report_cell_usage > $out/$top.cells
report_checks -path_count 20 > $out/$top.paths
write_register_record $out/$top.registers
write_netlist $out/$top.v
