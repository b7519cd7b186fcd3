set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(BANK_DEF)

# cells and pins, without the supply grid that would hide them
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.08 {*}$options $::env(BANK_IMAGE)
