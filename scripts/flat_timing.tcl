source [file join [file dirname [info script]] flat_session.tcl]

# figures
set inside [get_pins -of_objects [get_cells [lmap partition $partitions {string cat $partition /*}]] \
    -filter "direction == input"]
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set inside_path [lindex [find_timing_paths -path_delay min -to $inside -sort_by_slack] 0]
if {$inside_path eq ""} {
    fail "no hold path ends in a partition"
}
set inside_worst [get_property $inside_path slack]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap} > $report_dir/hold.rpt
report_checks -path_delay min -to $inside -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap} > $report_dir/hold_partition.rpt

puts [format "flat timing %s %s: setup %.2f tns %.2f hold %.2f tns %.2f partition hold %.2f ps, %d drivers without load" \
    $mode $corner $setup_worst $setup_total $hold_worst $hold_total $inside_worst $unloaded]

# verdict
if {$setup_worst < 0} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    fail [format "setup %.2f ps at %s" $setup_worst [get_full_name [get_property $path endpoint]]]
}
if {$hold_worst < 0} {
    set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
    fail [format "hold %.2f ps at %s" $hold_worst [get_full_name [get_property $path endpoint]]]
}
puts "flat timing $mode $corner: pass"
