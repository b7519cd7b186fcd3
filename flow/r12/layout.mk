# release 1.2's layout choices, which the frozen flows take by variables

# hold repair may take the library's delay cells (HB1xp67 to HB4xp67), which give two to four times
# a buffer's delay in one cell; the other xp cells stay barred as before
R12_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* IN*xp*_ASAP7* MA*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R

# port buffers stay the cells that each level took before the delay cells were freed, since placement
# takes the smallest buffer otherwise
R12_BANK_PORT_BUFFER = BUFx2_ASAP7_75t_R
R12_TOP_PORT_BUFFER = BUFx3_ASAP7_75t_SL

# partition: a soft blockage over the foot of sub-bank 0's channel (bank_channel_foot.tcl)
R12_BANK_CHANNEL_FOOT = 12

# top: scan chains by clock branch over the whole die (top_scan_stitch.tcl)
R12_TOP_SCAN_BY_BRANCH = 1

# top: global route keeps less of M5 to M7 in reserve than of the pin layers (top_grt_layers.tcl)
R12_TOP_UPPER_ADJUSTMENT = 0.15
