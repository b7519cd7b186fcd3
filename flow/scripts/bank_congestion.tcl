set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(BANK_RESULTS)/3_place.odb
read_sdc constraints/kvc_bank.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# route estimate on the flow's layers and derating
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $::env(BANK_REPORTS)
set report $::env(BANK_REPORTS)/congestion.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report

# one entry per gcell over capacity
set overflow 0
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $file
}
puts "overflowing gcells: $overflow"
