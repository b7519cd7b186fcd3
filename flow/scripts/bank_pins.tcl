set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# interface groups, north to south along the front edge
set groups {scan_ req_ rsp_ mv_ mvo_ wr_ err_}
set margin 2.0

foreach prefix $groups {
  set members($prefix) {}
}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set group ""
  foreach prefix $groups {
    if {[string match ${prefix}* $name] && ($group eq "" || [string length $prefix] > [string length $group])} {
      set group $prefix
    }
  }
  if {$group eq ""} {
    lappend others $name
  } else {
    lappend members($group) $name
  }
}

# buses of a group by name, bits of a bus by index
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}
proc pin_compare {a b} {
  lassign [pin_key $a] base_a index_a
  lassign [pin_key $b] base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$index_a - $index_b}]
}

set ordered {}
foreach prefix $groups {
  if {$prefix eq "mv_"} {
    lappend ordered {*}[lsort -command pin_compare $others]
  }
  lappend ordered {*}[lsort -command pin_compare $members($prefix)]
}

# clk at the middle of the edge, where the top's tree delivers it
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] clk]

# M6 tracks share the M4 offset, as at the top, so that the pins stay on track in the top's
# y-mirrored placements too
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# tracks of the two pin layers
proc layer_tracks {block layer_name low high} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach y [$grid getGridY] {
    set um [expr {double($y) / $dbu}]
    if {$um >= $low && $um <= $high} {
      lappend found $um
    }
  }
  return [lsort -real $found]
}

set low [expr {[$die yMin] / double($dbu) + $margin}]
set high [expr {[$die yMax] / double($dbu) - $margin}]
set x [expr {[$die xMin] / double($dbu)}]
set layers {M4 M6}
foreach layer $layers {
  set tracks($layer) [layer_tracks $block $layer $low $high]
}

# pins alternate between the layers, each on the free track nearest its share of the edge
set step [expr {($high - $low) / [llength $ordered]}]
foreach layer $layers {
  set last($layer) [expr {$high + 1.0}]
}
set slot 0
foreach name $ordered {
  set layer [lindex $layers [expr {$slot % 2}]]
  set target [expr {$high - ($slot + 0.5) * $step}]
  set below [lsearch -sorted -real -bisect $tracks($layer) $target]
  set best ""
  foreach index [list $below [expr {$below + 1}]] {
    set y [lindex $tracks($layer) $index]
    if {$y eq "" || $y >= $last($layer)} {
      continue
    }
    if {$best eq "" || abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  set last($layer) $best
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x + 0.144}] $best] -pin_size [list 0.288 $width]
  incr slot
}
