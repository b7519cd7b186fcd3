add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the top's cell areas; the M9 straps are the block's supply pins, where the
# bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

# mesh over the outline: M9 has each supply every 10 um, 2 um wide, the most that M8 and M9 allow;
# the ground strap comes first at the offset, so VSS is centred on 10.5 + 10k um (the one at 0.5 um
# would cross the die edge) and VDD on 5.5 + 10k um, where the bumps of each supply are placed. M8
# has each supply every 5 um and is no wider than 0.544 um, because the M6 and M7 pads of the
# stacks below it take its width, and M6 and M7 allow no shape wider than 0.64 um.
add_pdn_stripe -grid top -layer M8 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 0.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M5 reaches the mesh through a stack at each crossing with M8. The top draws no M6 straps: with M6
# in the grid pdngen builds none of these stacks, and joining M6 to M8 lays M7 bars along every strap.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.12

# partitions: M7 straps over each partition, one of each supply every 5 um, join its M6 supply pins
# to the M8 mesh; the straps keep to 0.544 um for the same rule, and a stack straight from M6 to M9
# would leave an M7 pad as wide as the M9 strap
define_pdn_grid -name bank -macro -cells kvc_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.12
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.12

# top macros: their M4 supply pins to the top's M5 straps
define_pdn_grid -name memory -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
