# spare groups on a square grid over the rows, added after global placement so that the detailed
# placer legalizes them with the logic. Every input is tied low by a tie cell of its own group, the
# outputs stay open, and the flip-flop takes the root clock and the scan enable; its output gets a net
# for the chains, which the step after stitches, so the flip-flop joins a chain by its place.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set flavour $::env(SPARE_FLAVOUR)

# cell mix of one group: role, cell, count
set group_cells {
  flop SDFHx1 1
  nand NAND2x1 2
  nor NOR2x1 2
  aoi AOI21x1 1
  oai OAI21x1 1
  and AND2x2 1
  or OR2x2 1
  xor XOR2x1 1
  inv INVx2 2
  buf BUFx8 1
}

# tie cells of a group, each with the roles whose inputs it holds
set group_ties {
  0 {flop inv buf xor}
  1 {nand nor}
  2 {aoi oai and or}
}

proc spare_master {db name flavour} {
  set master [$db findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no cell ${name}_ASAP7_75t_$flavour for the spare groups"
  }
  return $master
}

set tie_master [spare_master $db TIELOx1 $flavour]
set group_area 0
foreach {role name count} $group_cells {
  set master [spare_master $db $name $flavour]
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
}
set group_area [expr {$group_area + [llength [dict keys $group_ties]] * [$tie_master getWidth] * [$tie_master getHeight]}]

# standard-cell area and row area as placed
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}

# the pitch gives the share of area that is asked, and no more than the reach allows: a cell in a
# square lies within the half diagonal of the square's centre, less a margin for the group's spread
set wanted [expr {$::env(SPARE_SHARE) * $cell_area / $group_area}]
set reach_pitch [expr {($::env(SPARE_REACH) - $::env(SPARE_SPREAD)) * sqrt(2) * $dbu}]
set pitch [expr {int(min($reach_pitch, sqrt($row_area / $wanted)))}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# the anchor of each square: the point on a row nearest to its centre, within the square
proc square_anchors {rows core pitch site_width} {
  set anchors {}
  for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch} {
    for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
      set x1 [expr {$x0 + $pitch}]
      set y1 [expr {$y0 + $pitch}]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set best {}
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 < $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
        set lo [expr {max($rx0, $x0)}]
        set hi [expr {min($rx1, $x1)}]
        set x [expr {min(max($cx, $lo), $hi)}]
        set x [expr {$rx0 + ($x - $rx0) / $site_width * $site_width}]
        set distance [expr {abs($x - $cx) + abs($ry0 - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $ry0]
        }
      }
      if {$best ne ""} {
        lappend anchors [lrange $best 1 2]
      }
    }
  }
  return $anchors
}

# squares that hold only a sliver of row raise the count, so the pitch grows until the share is met
set anchors [square_anchors $rows $core $pitch $site_width]
while {[llength $anchors] > 1.15 * $wanted && $pitch < $reach_pitch} {
  set pitch [expr {int(min($reach_pitch, $pitch * 1.03))}]
  set anchors [square_anchors $rows $core $pitch $site_width]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 71 "no clock or scan enable net for the spare flip-flops"
}

# each group's cells in a short stack of rows from its anchor
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set span [expr {4 * $dbu}]
set index 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set group [format "%s%03d" $prefix $index]
  set ties {}
  set placed {}
  dict for {tie roles} $group_ties {
    set cell [odb::dbInst_create $block $tie_master ${group}_tie$tie]
    set net [odb::dbNet_create $block ${group}_low$tie]
    [$cell findITerm L] connect $net
    foreach role $roles {
      dict set ties $role $net
    }
    lappend placed $cell
  }
  foreach {role name count} $group_cells {
    for {set n 0} {$n < $count} {incr n} {
      set cell [odb::dbInst_create $block [spare_master $db $name $flavour] ${group}_$role$n]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect [dict get $ties $role]}
        }
      }
      if {$role eq "flop"} {
        [$cell findITerm QN] connect [odb::dbNet_create $block ${group}_${role}${n}_chain]
      } else {
        $cell setDoNotTouch 1
      }
      lappend placed $cell
    }
  }
  set x $ax
  set y $ay
  foreach cell $placed {
    if {$x + [[$cell getMaster] getWidth] > $ax + $span} {
      set x $ax
      set y [expr {$y + $row_height}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  foreach tie [dict keys $group_ties] {
    [$block findNet ${group}_low$tie] setDoNotTouch 1
  }
  incr index
}
global_connect

set spare_area [expr {$index * $group_area}]
utl::info FLW 72 [format "spare groups: %d on a %.2f um grid, %.2f um2 each, %.2f%% of %.0f um2 of cells" \
  $index [expr {double($pitch) / $dbu}] [expr {double($group_area) / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {double($cell_area) / $dbu / $dbu}]]
