# every DFFHQN becomes the SDFH of its drive and flavour; both have QN only, so no polarity changes
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  }
}

foreach pair $flops {
  lassign $pair inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # scan inputs stay open until the chains are stitched after global placement
  set swapped [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$swapped findITerm $pin] connect $net
    }
  }
  [$swapped findITerm SE] connect $scan_enable
}

# only flip-flops with an asynchronous set or clear (the reset synchronizer) may stay
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    utl::error FLW 8 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 7 "scan flops swapped: [llength $flops]"
