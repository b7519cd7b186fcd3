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
read_db $::env(TOP_ODB)

# a routed top has its tree and extracted parasitics; a placed one gets ideal clocks and an estimate
set ::clock_tree_built [expr {[info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)]}]
read_sdc constraints/kvc_top.func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
  puts "parasitics: extracted, propagated clocks"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate, ideal clocks"
}

# table registers by entry: valid[e], eop[e], dst[8e+b], written[8e+k]
set entries {}
foreach cell [get_cells u_move_gen.u_table.*] {
  set name [get_full_name $cell]
  if {[regexp {u_table\.(valid|eop)\\?\[(\d+)\\?\]} $name -> field index]} {
    dict lappend entries $index $cell
  } elseif {[regexp {u_table\.(dst|written)\\?\[(\d+)\\?\]} $name -> field index]} {
    dict lappend entries [expr {$index / 8}] $cell
  }
}

# registers of each lane's hazard stage and request slice; the compare's hit reaches both in the same
# cycle, the slice through its ready
set lanes {}
foreach cell [get_cells g_lane*] {
  set name [get_full_name $cell]
  if {[string match *DF* [get_property $cell ref_name]] && [regexp {g_lane\\?\[(\d)\\?\]\.(u_hazard|u_req_slice)\.} $name -> lane]} {
    dict lappend lanes $lane [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
puts "table entries [dict size $entries], hazard lanes [dict size $lanes]"

foreach entry [lsort -integer [dict keys $entries]] {
  foreach lane [lsort -integer [dict keys $lanes]] {
    puts "hazard entry $entry lane $lane"
    report_checks -path_delay max -from [dict get $entries $entry] -to [dict get $lanes $lane] \
      -format full -digits 1
  }
}
