source [file join [file dirname [info script]] top_post_global_place.tcl]

# the reset synchronizer stands at the rst_n pin: the path's bound is the cycle less the pin's 500 ps
# input delay and the mean clock arrival, which the clock gates raised to 470 ps at SS, and from 50 um
# away the first routed top missed it by 20 ps
set block [ord::get_db_block]
set pin [[$block findBTerm rst_n] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    incr moved
  }
}
if {$moved != 2} {
  utl::error FLW 41 "expected the reset synchronizer's two flip-flops, found $moved"
}

# with the pin's buffer, which the step above keeps
$buffer setLocation $x $y
utl::info FLW 42 "reset synchronizer and [$buffer getName] placed at the rst_n pin"

# every input that switches keeps a buffer between its pin and the logic; global placement's repair
# took out pkt_out_ready's in the first top with the synchronizer moved, which the sign-off fails
set clock_net [[$block findBTerm clk] getNet]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name ${name}_input \
    -net_name ${name}_buffered]
  $port_buffer setDoNotTouch 1
  incr added
}
utl::info FLW 43 "$added input ports given back their buffer"
