lassign $argv top file_list out_dir sdc_file vt_list aim threads

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
set vt_tags {LVT L RVT R SLVT SL}

set_thread_count $threads

# slow corner, standard cells ahead of the macros, whose files are in ns
# RVT is always read, since the constraints drive the ports from its buffers
foreach vt [lsort -unique [concat $vt_list RVT]] {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a DFFHQN or DFFLQN that layout can swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {"RVT" ni $vt_list} {
    set_dont_use *_ASAP7_75t_R
}

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] \n]
close $channel
if {$top eq "reduce_slice"} {
    set_reset_inputs {rst_n trst_n}
    read_rtl -top $top -blackbox reduce_partition $sources
} else {
    set_reset_inputs reset
    read_rtl -top $top $sources
}

# aim below the period to leave room for the clock tree and placement
set_layout_estimate -figures [list aim $aim]

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_design_area > $out_dir/$top.area.txt
report_estimate > $out_dir/$top.estimate.txt
report_checks -path_count 100000 -format end > $out_dir/$top.endpoints.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
write_netlist $out_dir/$top.v
