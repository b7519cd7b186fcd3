# release 1.3's layout choices, which the frozen flows take by variables

# every repair keeps to the cells that the frozen flows allow; hold repair alone also takes the library's
# delay cells (hold_delay_cells.tcl)
R13_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R
R13_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# spare groups (spare_cells.tcl): a share of the standard-cell area as placed, and the reach from any cell
# to a group, less the group's own spread
R13_SPARE_VARS = SPARE_PREFIX=spare_ SPARE_FLAVOUR=R SPARE_SHARE=0.022 SPARE_REACH=30 SPARE_SPREAD=4

# the partition's hold repair aims at 5 ps of slack, not the frozen 10: at 10 its input ports took 257
# chains of delay cells and hold buffers (564 cells with the macros' inputs), on a budget of 30 ps for the
# earliest input, and at 5 the count fell to 439. The top keeps 10: at 6 its early clocking of the
# registers that capture partition outputs moved other gates, and global route took 3,453 hold cells.
R13_BANK_HOLD_MARGIN = 5
R13_TOP_HOLD_MARGIN = 10

# the top's port buffers are the smallest regular buffer, not release 1.2's BUFx3 in SLVT: with the faster
# cell the fill input's entries, whose clock gates have no room to move up the tree, took 698 hold cells
# behind the fill data ports and the top 3,448 in all at global route; with this one 445 and 1,374
R13_TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
