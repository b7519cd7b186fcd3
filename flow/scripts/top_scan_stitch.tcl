set block [ord::get_db_block]
set chains {16 17 18 19}
set strips_per_chain 10

# the top's own scan flops; the partitions carry chains 0 to 15
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
if {[llength $flops] < [llength $chains]} {
  utl::error FLW 20 "no scan flip-flops to stitch"
}

proc port_buffer {block name location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# chain head: the net behind the input port's buffer, or a new buffer where the port drives nothing yet
proc chain_head {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  set box [$bterm getBBox]
  set buffer [port_buffer $block $name [list [$box xMin] [expr {[$box yMax] + 1000}]]]
  set chain [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain
  return $chain
}

# chain tail: a buffer that drives the output port alone; the tie cell that held the port low goes
proc chain_tail {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set buffer [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
  if {$buffer ne "NULL" && [llength [$net getITerms]] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    remove_if_idle $old
    return $input
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set box [$bterm getBBox]
  set buffer [port_buffer $block $name [list [$box xMin] [expr {[$box yMax] + 1000}]]]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# a net left without loads, and the tie cell or buffer chain that drove it
proc remove_if_idle {net} {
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
    if {$loads || [llength $drivers] > 1} {
      return
    }
    set next "NULL"
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        return
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# each chain takes a band of columns and snakes north and back south in an even number of strips,
# so that it starts and ends at the south edge where its ports lie. Within a strip the flops of one
# clock branch (the clock net before the tree, a clock gate's output or the root) follow each other,
# branches in the order of their mean height: a shift from a flop of one gate's branch into one of
# another's meets the skew between the branches, and on the sixth route such links took most of the
# top's 8,500 hold buffers.
proc strip_order {part decreasing} {
  set sum [dict create]
  set count [dict create]
  foreach entry $part {
    dict incr sum [lindex $entry 3] [lindex $entry 2]
    dict incr count [lindex $entry 3]
  }
  set keyed {}
  foreach entry $part {
    set branch [lindex $entry 3]
    lappend keyed [list [expr {[dict get $sum $branch] / [dict get $count $branch]}] $branch [lindex $entry 2] $entry]
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  # lsort is stable, so sorting by height, then branch, then mean height leaves each branch's flops
  # together in height order, and the branches in the order of their mean height
  set ordered {}
  foreach item [lsort $direction -integer -index 0 [lsort -index 1 [lsort $direction -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# with TOP_SCAN_BY_BRANCH set, the chains take one clock branch after another over the whole die, and
# each branch along strips of ten rows that alternate in direction, as the partition's chains do. With
# a clock gate on most of the move generator's registers, the branches are too many for the strips:
# links between them took about 350 hold buffers in the first layout of the gated top.
proc branch_order {block flops} {
  set strip_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set branches [dict create]
  foreach entry $flops {
    dict lappend branches [lindex $entry 3] $entry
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
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    set strips [dict create]
    foreach entry [dict get $branches [lindex $item 1]] {
      dict lappend strips [expr {[lindex $entry 2] / $strip_height}] $entry
    }
    set forward 1
    foreach strip [lsort -integer [dict keys $strips]] {
      set direction [expr {$forward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort $direction -integer -index 1 [dict get $strips $strip]]
      set forward [expr {!$forward}]
    }
  }
  utl::info FLW 22 "scan chains through [dict size $branches] clock branches"
  return $order
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set order {}
if {[info exists ::env(TOP_SCAN_BY_BRANCH)] && $::env(TOP_SCAN_BY_BRANCH)} {
  set order [branch_order $block $flops]
} else {
  set strips [expr {[llength $chains] * $strips_per_chain}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    lappend order {*}[strip_order $part [expr {$strip % 2}]]
  }
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set members [lrange $order [expr {$index * $total / [llength $chains]}] [expr {($index + 1) * $total / [llength $chains] - 1}]]
  set previous [chain_head $block "scan_in\[$chain\]"]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [chain_tail $block "scan_out\[$chain\]"] connect $previous
  utl::info FLW 21 "scan chain $chain: [llength $members] flip-flops"
}

# the port buffers join the supplies
global_connect
