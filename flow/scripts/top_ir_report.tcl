set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                   OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                   SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc constraints/kvc_top.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.1
estimate_parasitics -placement

# activity is a guess until the workload runs on a netlist
set_power_activity -input -activity 0.2
set reports $::env(TOP_REPORTS)
report_power > $reports/power.txt

# bumps: a 50 um grid for each supply on straps of its own net (50/9 um apart, so the grid steps
# 50.004 um in x), VSS offset by 25 um, none in the notch; the same places as in the sign-off setup
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
lassign $::env(TOP_INNER_CORNER) corner_x corner_y
foreach {net first_x first_y volts} {VDD 4.19 15.5 0.7 VSS 29.192 40.5 0.0} {
  set file [open $reports/$net.bumps w]
  for {set y $first_y} {$y + 1 < $height} {set y [expr {$y + 50.0}]} {
    for {set x $first_x} {$x + 1 < $width} {set x [expr {$x + 50.004}]} {
      if {$x < $corner_x || $y < $corner_y} {
        puts $file "$x, $y, 2, $volts"
      }
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $reports/$net.bumps -voltage_file $reports/$net.voltage.csv
}
