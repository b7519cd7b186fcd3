add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the top's cell areas; the first M5 pair stands 1.4 um in from the die edge,
# because at 0.3 um the M4 pads of its stacks broke end-of-line spacing to the west edge's M4 pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.38

# mesh: the bumps of one supply are 50 um apart and the other supply's stand 25 um to the side, so
# each supply's M9 straps repeat every 50/9 um with the two supplies half a pitch apart, the densest
# pattern that keeps every bump on a strap of its own net. At 1.7 um they keep the 1.0 um spacing of
# wide M9. The offset puts VDD straps within 0.7 um of each partition's vertical centre line, where
# the supply analysis draws a partition's current from its M6 pins. M8 is 1.2 um every 5 um for each
# supply over the top's own area.
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.078 -pitch 5.556 -offset 1.412

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M5 reaches the mesh through a stack at each crossing with M8, two cuts tall: its M6 pad then stays
# within the 0.64 um that M6 and M7 allow, and closes fewer M6 tracks to the top's east-west buses
# (five cuts left 97 tracks more overflow at global route). The wide V6 rule would make a bar as wide
# as the strap. The top draws no M6 straps: with M6 in the grid pdngen builds none of these stacks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.12 -max_rows 2 -dont_use_vias M7_M6widePWR1p152

# partitions: a stack from each M9 strap down to every M6 supply pin of the partition that it
# crosses, five cuts wide, so that the M7 and M8 landings stay within 0.64 um; M7 carries nothing else
# over the partitions. Their M8 straps are laid after this grid (top_pdn_partitions.tcl).
define_pdn_grid -name bank -macro -cells kvc_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch 0.128 -max_columns 5 -dont_use_vias M7_M6widePWR1p152

# top macros: their M4 supply pins to the top's M5 straps
define_pdn_grid -name memory -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
