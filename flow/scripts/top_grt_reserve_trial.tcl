# first global route of the top after the tree, with the release's reserve (GRT_TRIAL=release) or with
# less M3 reserve in the north channel and its mouth (m3, and upper for M5 to M7 as well)

# libraries at both corners, as the flow reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners WC BC
foreach {corner lib_corner view} {WC SS ss BC FF ff} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $::env(GRT_TRIAL_BANK_VIEWS)/kvc_bank_$view.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(GRT_TRIAL_RESULTS)/4_cts.odb
read_sdc $::env(GRT_TRIAL_RESULTS)/4_cts.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the channel from the north partitions' fronts to the inner corner, and the strip below its mouth
set block [ord::get_db_block]
set front 0
foreach name {u_bank0 u_bank1} {
  set front [expr {max($front, [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]])}]
}
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set corner_x 204.174
set mouth_y [expr {246.24 - 10.8}]
set outside [list [list 0 0 $die_x $mouth_y] [list 0 $mouth_y $front $die_y] [list $corner_x $mouth_y $die_x $die_y]]

# a region adjustment only takes capacity away, so the channel gets the lower layer value and the
# rest of the die the cut that brings it back to the release value
set trial $::env(GRT_TRIAL)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
if {$trial eq "release"} {
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
} else {
  set_global_routing_layer_adjustment M3 0.10
  foreach box $outside {
    set_global_routing_region_adjustment $box -layer M3 -adjustment 0.14
  }
  if {$trial eq "upper"} {
    set_global_routing_layer_adjustment M5-M7 0.05
    foreach box $outside {
      foreach layer {M5 M6 M7} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment 0.105
      }
    }
  } else {
    set_global_routing_layer_adjustment M5-M7 0.15
  }
}

pin_access
global_route -congestion_iterations 30 -verbose
