set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# blocks, cells and the top's signal wires on M6 and M7; fill and the supply grid are left out
set hidden {Rows/asap7sc7p5t Tracks/Pref Nets/Power Nets/Ground Misc/Instances/Names "Instances/Physical/Fill cell"}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V0 V1 V2 V3 V4 V5 V7 V8} {
    lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
