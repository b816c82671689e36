define_corners SS FF
foreach corner {SS FF} {
    foreach {vt tag} $vt_tags {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $partition_dir/views/${partition_macro}_$corner.lib
    foreach macro $memory_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
