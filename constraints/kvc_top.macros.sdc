# the slot map and the descriptor queue have a typical view only, so their setup checks take the late 10 %
# that their delays take in each mode's constraints. Sign-off, flat timing and the timing views read this
# file after the mode's; synthesis and layout read the mode's alone
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
