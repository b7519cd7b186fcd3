set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(BANK_MACRO_CHANNEL) * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

# sub-bank k is the pair u_sram<k>, its low half to the west with pins east and its high half to the
# east with pins west
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_sram(\d+)[./]u_(low|high)$} [$inst getName] -> sub_bank half]} {
    error "macro [$inst getName] belongs to no sub-bank"
  }
  dict set pairs $sub_bank $half $inst
}
if {[dict size $pairs] != 2} {
  error "expected two sub-banks of macros, found [dict size $pairs]"
}

# pairs stand back to back at the east edge of the core, sub-bank 0 to the west, bottoms on the
# lowest row that also puts the macros' M4 pins on M4 tracks
set row_height [expr {round(0.27 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set step $row_height
while {$step % $track} {
  incr step $row_height
}
set y [expr {[$core yMin] + ($step - ([$core yMin] % $step)) % $step}]
set east [$core xMax]

# the pairs' backs keep a gap, since their M4 blockages break the spacing rule where they abut
set gap [expr {round(1.0 * $dbu)}]
foreach sub_bank [lsort -integer -decreasing [dict keys $pairs]] {
  set high [dict get $pairs $sub_bank high]
  set low [dict get $pairs $sub_bank low]
  set width [[$high getMaster] getWidth]
  set x_high [expr {$east - $width}]
  set x_high [expr {$x_high - ($x_high - [$core xMin]) % $site}]
  set x_low [expr {$x_high - $channel - $width}]
  set x_low [expr {$x_low - ($x_low - [$core xMin]) % $site}]
  $high setOrient R0
  $high setLocation $x_high $y
  $high setPlacementStatus FIRM
  $low setOrient MY
  $low setLocation $x_low $y
  $low setPlacementStatus FIRM
  set east [expr {$x_low - $gap}]
}
