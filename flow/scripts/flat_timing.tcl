set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set require_spef 1
if {[info exists ::env(FLAT_REQUIRE_SPEF)]} {
  set require_spef $::env(FLAT_REQUIRE_SPEF)
}
set propagate 1
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) eq "ideal"} {
  set propagate 0
}

# liberty of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# both levels, the partition by its netlist in place of its timing view
foreach netlist [list $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design kvc_top
set banks [lsort [lmap cell [get_cells -filter "ref_name == kvc_bank" *] { get_full_name $cell }]]
if {![llength $banks]} {
  error "kvc_top holds no kvc_bank"
}

# parasitics
puts "== parasitics"
set read {}
set missing {}
set spefs [list "" $::env(FLAT_TOP_SPEF)]
foreach bank $banks {
  lappend spefs $bank $::env(FLAT_BANK_SPEF)
}
foreach {path spef} $spefs {
  if {$spef eq "" || ![file exists $spef]} {
    lappend missing [expr {$path eq "" ? "kvc_top" : $path}]
  } elseif {$path eq ""} {
    read_spef $spef
    lappend read kvc_top
  } else {
    read_spef -path $path $spef
    lappend read $path
  }
}
puts "read: $read"
puts "missing: $missing"
if {[llength $missing] && $require_spef} {
  error "no parasitics for [join $missing {, }]"
}
set parasitics [expr {![llength $missing] ? "spef" : [llength $read] ? "partial" : "none"}]

# a driver whose net has loads and no parasitics is timed as a bare pin load
if {[llength $read]} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  regexp {Found (\d+) partially} $annotation -> partial
  puts "loaded nets without parasitics: [llength $unannotated], partially annotated: $partial"
  foreach name [lrange $unannotated 0 19] {
    puts "  $name"
  }
  if {[llength $unannotated] + $partial > 0} {
    if {$require_spef} {
      error "[llength $unannotated] loaded nets have no parasitics and $partial have only some"
    }
    set parasitics partial
  }
}

# constraints of the top, whose port budgets count from the mean arrival of every register at both levels
set ::clock_tree_built $propagate
set sdc constraints/kvc_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
read_sdc $sdc
read_sdc constraints/kvc_top.macros.sdc

# the partition's macros have a typical view only, so they take the 10 % of the partition's own constraints;
# the top's two macros take theirs from the top's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

if {$propagate} {
  set_propagated_clock [all_clocks]
}

# slack
puts "== setup"
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
puts [format "worst setup slack %.1f ps, total negative %.1f ps" $setup_wns $setup_tns]
puts "== hold"
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "worst hold slack %.1f ps" $hold_wns]

puts "== paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# paths through the partitions' ports, into them and out of them
proc worst_slack {side where pins} {
  set paths [find_timing_paths $where $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

puts "== boundary"
set patterns [lmap bank $banks { string cat $bank /* }]
set crossings {}
foreach {way direction} {into input out output} {
  set through [get_pins -filter "direction == $direction" $patterns]
  foreach side {max min} {
    lappend crossings ${way}_[expr {$side eq "max" ? "setup" : "hold"}]_ps [worst_slack $side -through $through]
    puts "paths $way the partitions, $side"
    report_checks -through $through -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap} -digits 1
  }
}

# checks at the macros' pins, derated as their constraints set
puts "== macros"
set macro_lines {}
foreach macro $macros {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hier -filter "ref_name == $macro"] -filter "direction == input"]
  if {![llength $pins]} {
    error "no $macro in the design"
  }
  lappend macro_lines [format "macro_checks %s %s %s setup_ps %s hold_ps %s" $mode $corner $macro \
    [worst_slack max -to $pins] [worst_slack min -to $pins]]
  report_checks -to $pins -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -to $pins -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1
}

puts "== check_setup"
with_output_to_variable findings {check_setup -verbose}
puts $findings
set warnings [regexp -all -line {^Warning} $findings]

# with a path delay exception in the constraints, the timer also lists input ports that drive nothing
# (the bank bits of att_req_slot) as unconstrained endpoints; such a port starts no path, so it is
# counted apart, and the finding stands if anything else is listed
set unloaded {}
set endpoints {}
set listing 0
foreach line [split $findings \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } else {
    set listing 0
  }
}
if {[llength $endpoints]} {
  foreach name $endpoints {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unloaded $name
      }
    }
  }
  if {[llength $unloaded] == [llength $endpoints]} {
    incr warnings -1
  }
}
puts "unloaded inputs listed as endpoints: [llength $unloaded] [lsort $unloaded]"
puts "check_setup warnings: $warnings"

# latency at each register and macro clock pin, taken midway between early and late as the sign-off helper
# takes it, which keeps the 5 % derate out of the skew
proc clock_arrival {pin clock rise} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2 - $rise}
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $low $mean $high [expr {$high - $low}]
}

puts "== clock"
set bank_mean {}
set macro_cells {}
foreach macro $macros {
  lappend macro_cells {*}[get_cells -quiet -hier -filter "ref_name == $macro"]
}
set clock_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }

  set levels [dict create top {}]
  foreach bank $banks {
    dict set levels $bank {}
  }
  set all {}
  set silent 0
  dict for {label pin} $sinks {
    set at [clock_arrival $pin $clock $rise]
    if {$at eq ""} {
      incr silent
      continue
    }
    set level top
    foreach bank $banks {
      if {[string match $bank/* $label]} {
        set level $bank
      }
    }
    dict lappend levels $level [list $at $label]
    lappend all $at
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      puts [format "macro %s arrival_ps %.1f" $label $at]
    }
  }
  dict for {level arrivals} $levels {
    if {![llength $arrivals]} continue
    set sorted [lsort -real -index 0 $arrivals]
    puts [format "level %s %s %s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" $mode $corner \
      $level [llength $arrivals] {*}[spread [lmap pair $arrivals { lindex $pair 0 }]]]
    puts "  earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
  }

  # the partition's clock port is a hierarchical pin without an arrival of its own, so take the cells it feeds
  foreach bank $banks {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
          && [string match $bank/* [get_full_name $pin]]} {
        set at [clock_arrival $pin $clock $rise]
        if {$at ne ""} {
          lappend first $at
        }
      }
    }
    if {[llength $first]} {
      puts [format "pin %s %s %s/clk loads %d arrival_ps %.1f to %.1f" $mode $corner $bank [llength $first] \
        [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first]]
    }
  }
  if {$silent} {
    puts "$silent clock pins see no rising edge of $name"
  }
  if {![llength $all]} {
    error "clock $name reaches no register"
  }
  lassign [spread $all] low mean high skew
  foreach bank $banks {
    set arrivals [dict get $levels $bank]
    if {[llength $arrivals]} {
      dict set bank_mean $bank [lindex [spread [lmap pair $arrivals { lindex $pair 0 }]] 1]
    }
  }
  lappend clock_lines [format "clock %s %s %s insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f mean_ps %.1f sinks %d %s" \
    $mode $corner $name $low $high $skew $mean [llength $all] [expr {$propagate ? "propagated" : "ideal"}]]
}

# paths from scan_en, which shift mode leaves free; the partitions' shift constraints give it a budget
# at their pins, which the top's route must meet: the latest arrival is taken at the partition's own
# loads of the pin, the earliest at the top's driver, both from the mean clock arrival at the partition's
# registers
puts "== scan_en"
set scan_en [get_ports scan_en]
set scan_en_line [format "scan_en %s %s setup_ps %s hold_ps %s" $mode $corner \
  [worst_slack max -from $scan_en] [worst_slack min -from $scan_en]]
report_checks -from $scan_en -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -from $scan_en -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1

proc data_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {}
  foreach {- early late} [regexp -all -inline {\) [rf] ([-0-9.e]+):([-0-9.e]+)} $text] {
    lappend times $early $late
  }
  if {![llength $times]} {
    return ""
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set budget_lines {}
if {$mode eq "shift"} {
  set bank_sdc constraints/kvc_bank.shift.sdc
  if {[info exists ::env(FLAT_BANK_SHIFT_SDC)]} {
    set bank_sdc $::env(FLAT_BANK_SHIFT_SDC)
  }
  set budget {}
  set handle [open $bank_sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_input_delay \{\*\}\$outside -(max|min) ([0-9.]+) \[get_ports scan_en\]$} $line -> side value]} {
      dict set budget $side $value
    }
  }
  close $handle
  if {![dict exists $budget max] || ![dict exists $budget min]} {
    error "$bank_sdc gives scan_en no budget of its own"
  }
  set late_slack {}
  set early_slack {}
  foreach bank $banks {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/scan_en] -filter "direction == input && !is_hierarchical"]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $bank/scan_en]] \
      -filter "direction == output && !is_hierarchical"]
    if {![llength $loads] || [llength $drivers] != 1 || ![dict exists $bank_mean $bank]} {
      error "$bank/scan_en: [llength $loads] loads, [llength $drivers] drivers outside the partition"
    }
    set latest {}
    foreach pin $loads {
      set times [data_arrival $pin]
      if {$times eq ""} {
        error "no arrival at [get_full_name $pin]"
      }
      lappend latest [lindex $times 1]
    }
    set times [data_arrival [lindex $drivers 0]]
    if {$times eq ""} {
      error "no arrival at [get_full_name [lindex $drivers 0]]"
    }
    set reference [dict get $bank_mean $bank]
    set late [expr {[tcl::mathfunc::max {*}$latest] - $reference}]
    set early [expr {[lindex $times 0] - $reference}]
    lappend late_slack [expr {[dict get $budget max] - $late}]
    lappend early_slack [expr {$early - [dict get $budget min]}]
    lappend budget_lines [format "budget %s %s %s/scan_en latest_ps %.1f max_ps %s earliest_ps %.1f min_ps %s" \
      $mode $corner $bank $late [dict get $budget max] $early [dict get $budget min]]
  }
  lappend crossings scan_en_budget_late_ps [format %.1f [tcl::mathfunc::min {*}$late_slack]] \
    scan_en_budget_early_ps [format %.1f [tcl::mathfunc::min {*}$early_slack]]
}

# summary
puts "== summary"
set estimate [expr {$parasitics eq "spef" ? "" : " estimate"}]
puts [format "flat %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f parasitics %s%s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $parasitics $estimate]
puts "boundary $mode $corner $crossings"
puts [join $clock_lines \n]
puts [join $macro_lines \n]
puts $scan_en_line
puts [join $budget_lines \n]
puts "constraints $mode $corner check_setup_warnings $warnings"

# every slack met, and the constraints complete
source flow/scripts/flat_verdict.tcl
set slacks [list setup_wns_ps [format %.1f $setup_wns] hold_wns_ps [format %.1f $hold_wns] {*}$crossings]
set findings [flat_verdict $slacks]
if {$warnings} {
  lappend findings "check_setup has $warnings findings on $sdc"
}
puts "verdict $mode $corner [expr {[llength $findings] ? "fail: [join $findings {, }]" : "pass"}]"
if {[llength $findings]} {
  error "flat $mode $corner: [join $findings {, }]"
}
