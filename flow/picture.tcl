set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 3200 {*}$options $::env(PICTURE_PNG)
