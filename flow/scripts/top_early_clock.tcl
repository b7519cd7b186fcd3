# registers that capture a partition's output are clocked earlier, against the partitions' insertion delay.
# In release 1.1's routed top, at FF, the crossbar's input registers of the east arm were clocked at 246
# and 252 ps and the partitions' move output registers, on a short branch behind their clock gate, at
# about 200 ps, so hold repair put 963 buffers on the move data. Each clock gate whose registers capture a
# partition's output moves up the tree by TOP_EARLY_HOLD_PS at the fast corner, or by what the estimate
# of the paths into them needs for hold if that is more. A gate moved earlier takes the same time from
# the hold slack of the paths that leave its registers and from the setup slack of the paths into them,
# so it never moves by more than the first less the repair's margin, nor the second less
# TOP_EARLY_MARGIN_PS, nor TOP_EARLY_PS at the slow corner. Any other gate whose registers need hold
# delay on their data inputs moves by that need, within the same room: in the first layout with delay
# cells, the fill input's output register took 691 hold buffers on the paths from its entries, whose
# own gates could not move for the same reason.
set block [ord::get_db_block]
set shift_ps $::env(TOP_EARLY_PS)
set margin_ps $::env(TOP_EARLY_MARGIN_PS)
set hold_margin_ps $::env(HOLD_SLACK_MARGIN)
set planned_ps $::env(TOP_EARLY_HOLD_PS)

# a pin by its instance's flat name, whose brackets STA would read as a pattern
proc pin_of {inst term} {
  get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$term"
}

# times in the platform's unit, ps; the late arrival is the slow corner's, the early one the fast corner's
proc arrival_ps {inst term {side max}} {
  get_property [pin_of $inst $term] arrival_${side}_rise
}

# the worst hold slack of paths that leave the registers, other than scan links: the stitch keeps a
# branch's flip-flops together, so few links leave it, and hold repair takes those
set ::data_ends [concat \
  [get_pins -of_objects [get_cells -filter "ref_name == kvc_bank"] -filter "direction == input"] \
  [lsearch -all -inline -not -glob [lmap pin [all_registers -data_pins] { get_full_name $pin }] */SI] \
  [all_outputs]]

proc hold_out_slack {registers} {
  set paths [find_timing_paths -from [lmap register $registers { pin_of $register CLK }] -to $::data_ends \
    -path_delay min]
  if {![llength $paths]} {
    utl::error FLW 54 "no path leaves the registers of [[lindex $registers 0] getName]"
  }
  get_property [lindex $paths 0] slack
}

proc worst_slack {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if {![llength $paths]} {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# registers behind a gate, through the clock buffers of its subtree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm D] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# a register reads a partition pin or an input port through buffers and inverters alone; input ports
# count as partition outputs, since their delays are given against the mean arrival of the registers
proc reads_partition {register} {
  set net [[$register findITerm D] getNet]
  for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 && [$net getSigType] eq "SIGNAL"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "kvc_bank"} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# the gates in the netlist's order; a gate whose registers need no hold delay and read no partition is
# left alone, and no gate moves twice
proc move_gate {gate} {
  upvar planned_ps planned_ps hold_margin_ps hold_margin_ps shift_ps shift_ps margin_ps margin_ps
  set registers [gated_registers $gate]
  if {![llength $registers]} {
    return 0
  }
  set captures 0
  foreach register $registers {
    if {[reads_partition $register]} {
      set captures 1
      break
    }
  }
  set inputs {}
  foreach register $registers {
    lappend inputs [pin_of $register D]
  }
  set hold_in_ps [worst_slack min -to $inputs]
  if {!$captures && $hold_in_ps >= $hold_margin_ps} {
    return 0
  }

  # what the paths into the registers need, and what the paths into them and out of them can give
  set name [$gate getName]
  set setup_ps [worst_slack max -to [concat $inputs [list [pin_of $gate ENA]]]]
  set hold_out_ps [hold_out_slack $registers]
  set need [expr {$hold_margin_ps - $hold_in_ps}]
  if {$captures} {
    set need [expr {max($planned_ps, $need)}]
  }
  set room [expr {$hold_out_ps - $hold_margin_ps}]
  set late_room [expr {min($shift_ps, $setup_ps - $margin_ps)}]
  set summary [format "hold slack in %.1f ps and out %.1f ps, setup slack %.1f ps" $hold_in_ps $hold_out_ps $setup_ps]
  if {$need <= 0} {
    utl::info FLW 53 "$name: kept, $summary"
    return 0
  }

  # up the tree until the early shift covers the need, within the room on both sides
  set clock_pin [$gate findITerm CLK]
  set here_late [arrival_ps $gate CLK max]
  set here_early [arrival_ps $gate CLK min]
  set net [$clock_pin getNet]
  set target "NULL"
  set gained 0
  while {$gained < $need} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set early [expr {$here_early - [arrival_ps [$driver getInst] A min]}]
    set late [expr {$here_late - [arrival_ps [$driver getInst] A max]}]
    if {$early > $room || $late > $late_room} break
    set net [[[$driver getInst] findITerm A] getNet]
    set target $net
    set gained $early
  }
  if {$target eq "NULL"} {
    utl::info FLW 50 "$name: kept, no net up the tree within the room; $summary"
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $target
  utl::info FLW 51 [format "%s: %d registers, clock moved to %s, %.1f ps earlier at the fast corner; %s" \
    $name [llength $registers] [$target getName] $gained $summary]
  return 1
}

# a gate moved earlier gives hold room to the paths into the registers after it, so a gate kept for
# want of room may move in the next pass
set moved {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $moved} continue
    if {[move_gate $gate]} {
      lappend moved [$gate getName]
      incr count
    }
  }
  utl::info FLW 52 "pass $pass: $count clock gates moved up the tree"
  if {!$count} break
  estimate_parasitics -placement
}
