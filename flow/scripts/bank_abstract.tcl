set corner $::env(BANK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(BANK_RESULTS)/6_final.odb
read_spef $::env(BANK_RESULTS)/6_final.spef

# the arcs carry the routed tree, so the top can balance its registers against the partition's
set ::clock_tree_built 1
read_sdc $::env(BANK_ABSTRACT)/kvc_bank.abstract.sdc
set_propagated_clock [all_clocks]

# the top's tree delivers the clock at the pin, so no source latency goes into the arcs
set_clock_latency -source 0 [all_clocks]
set name [string tolower $corner]
write_timing_model -library_name kvc_bank_$name $::env(BANK_ABSTRACT)/kvc_bank_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BANK_ABSTRACT)/kvc_bank.lef
}
