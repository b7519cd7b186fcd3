set corner $::env(ABSTRACT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(ABSTRACT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_RESULTS)/6_final.odb
read_spef $::env(ABSTRACT_RESULTS)/6_final.spef

# the arcs carry the routed tree, so the level above can balance its registers against this one's
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# the level above delivers the clock at the pin, so no source latency goes into the arcs
set_clock_latency -source 0 [all_clocks]
set lib $::env(ABSTRACT_LIB)
write_timing_model -library_name [file rootname [file tail $lib]] $lib

# a rectangular partition is blocked over the whole die on its layers; the top grows its shapes
# instead, so that the notch stays open for the router that stands in it
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef {*}$::env(ABSTRACT_LEF_OPTIONS) $::env(ABSTRACT_LEF)
}
