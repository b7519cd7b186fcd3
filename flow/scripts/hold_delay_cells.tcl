# the library's delay cells serve hold repair alone: setup repair runs with them barred, as every other
# repair does, and hold repair runs after it with them free. In release 1.2 every repair took them, and
# they ended as port buffers and rebuffers on setup paths, where a buffer drives better.
if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    set_dont_use $delay_cells
    ::repair_timing_both -setup {*}$args
    unset_dont_use $delay_cells
    ::repair_timing_both -hold {*}$args
    set_dont_use $delay_cells
  }
}
