set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macro outlines only
set hidden {Rows/asap7sc7p5t Tracks/Pref Nets/Power Nets/Ground Misc/Instances/Names}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
