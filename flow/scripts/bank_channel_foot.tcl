# sub-bank 0's read data multiplexers gathered at the foot of its channel, beside the read data
# flip-flops west of the macros, and their 256 outputs crossed the low half within 8 um of the core's
# south edge, where only M6 runs over the macro (17 tracks over on 17 gcell edges in the first layout).
# A soft blockage over the channel's foot keeps them higher in global placement, so that the crossing
# band can widen both ways; buffers may still be placed there.
set block [ord::get_db_block]
set low [$block findInst u_sram0.u_low]
set high [$block findInst u_sram0.u_high]
if {$low eq "NULL" || $high eq "NULL"} {
  utl::error FLW 60 "sub-bank 0's macros are missing"
}
set foot [ord::microns_to_dbu $::env(BANK_CHANNEL_FOOT)]
set blockage [odb::dbBlockage_create $block [[$low getBBox] xMax] [[$block getCoreArea] yMin] \
  [[$high getBBox] xMin] [expr {[[$low getBBox] yMin] + $foot}]]
$blockage setSoft
utl::info FLW 61 "soft blockage over sub-bank 0's channel foot, $::env(BANK_CHANNEL_FOOT) um high"
