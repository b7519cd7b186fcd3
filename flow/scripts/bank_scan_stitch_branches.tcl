set block [ord::get_db_block]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "no scan flip-flops to stitch"
}

# the net behind the input port's buffer, which is added here: the RTL reads no scan input, so
# placement put no buffer there
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    return $net
  }
  set own [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMax] + 500}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  return $own
}

# the input of a buffer that drives the output port alone; where the port hangs on a tie cell, as the
# RTL leaves it, it gets a net and a buffer of its own
proc scan_out_pin {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      return [$driver findITerm A]
    }
  }
  $bterm disconnect
  set own [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  $bterm connect $own
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMax] + 500}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $own
  return [$buffer findITerm A]
}

# the chains run through the flops one clock branch after another (the clock net before the tree, or a
# clock gate's output), and within a branch along strips of rows that alternate in direction. A shift from a
# flop of one branch into one of another meets the skew between the branches, and in release 1.1's routed
# partition such links took 3,126 of its 3,462 hold buffers; here only about one link a branch crosses.
set strip_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set branches [dict create]
foreach entry $flops {
  dict lappend branches [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
}
set keyed {}
dict for {branch members} $branches {
  set sum 0
  foreach entry $members {
    incr sum [lindex $entry 2]
  }
  lappend keyed [list [expr {$sum / [llength $members]}] $branch]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  set members [dict get $branches [lindex $item 1]]
  set strips [dict create]
  foreach entry $members {
    dict lappend strips [expr {[lindex $entry 2] / $strip_height}] $entry
  }
  set forward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort $direction -integer -index 1 [dict get $strips $strip]]
    set forward [expr {!$forward}]
  }
}
puts "Scan: [dict size $branches] clock branches."

set total [llength $order]
set dropped {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]
  set previous [scan_in_net $block "scan_in\[$chain\]"]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set end [scan_out_pin $block "scan_out\[$chain\]"]
  set old [$end getNet]
  if {$old ne "NULL"} {
    $end disconnect
    lappend dropped [$old getName]
  }
  $end connect $previous
  puts "Scan: chain $chain holds [llength $members] flip-flops."
}
lappend dropped {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}

# the buffers and tie cells that held the scan outputs low are left without loads
foreach name [lsort -unique $dropped] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} {
      if {!$loads && ![llength $drivers]} {
        odb::dbNet_destroy $net
      }
      break
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# the new port buffers take their supplies
global_connect
