source [file join [file dirname [info script]] top_scan_stitch.tcl]

# the density cap below the channel's mouth has served global placement; the detailed placer's check
# takes the fixed cells under any capped area (taps, row ends) for a fault, so it goes here
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# rst_n times only against its bound, so timing repair takes out its port buffer, which no timed path
# runs through; every input that switches needs one between its pin and the logic, so it is kept
set block [ord::get_db_block]
set loads [[[$block findBTerm rst_n] getNet] getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set buffer [[lindex $loads 0] getInst]
} else {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net rst_n -buffer_name rst_n_input -net_name rst_n_buffered]
}
$buffer setDoNotTouch 1
utl::info FLW 40 "rst_n buffered by [$buffer getName]"
