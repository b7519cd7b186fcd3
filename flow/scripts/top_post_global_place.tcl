source [file join [file dirname [info script]] top_scan_stitch.tcl]

# the density cap below the channel's mouth has served global placement; the detailed placer's check
# takes the fixed cells under any capped area (taps, row ends) for a fault, so it goes here
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
