# release 1.3's layout choices, which the frozen flows take by variables

# every repair keeps to the cells that the frozen flows allow; hold repair alone also takes the library's
# delay cells (hold_delay_cells.tcl)
R13_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R
R13_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# spare groups (spare_cells.tcl): a share of the standard-cell area as placed, and the reach from any cell
# to a group, less the group's own spread
R13_SPARE_VARS = SPARE_PREFIX=spare_ SPARE_FLAVOUR=R SPARE_SHARE=0.022 SPARE_REACH=30 SPARE_SPREAD=4

# hold repair aims at 5 ps of slack in the partition and 6 ps in the top, not the frozen 10. At 10 the
# partition's input ports took 257 chains of delay cells and hold buffers (564 cells with the macros'
# inputs), on a budget of 30 ps for the earliest input, and the top took 1,466 cells by global route. The
# partition's last repair is at global route; the top's is on the routed database, at 5 ps.
R13_BANK_HOLD_MARGIN = 5
R13_TOP_HOLD_MARGIN = 6
