set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set partition_dir [file dirname $build_dir]/reduce_partition

set_thread_count $::env(THREADS)

set vt_tags {RVT R LVT L SLVT SL}

# outline of the slice, shared by both levels: channels between the partitions, the core margin, and
# the height of the north and south strips together
# The south strip holds the tag metadata upright (33.6 um and its keep-outs, 36.72 um on the
# partitions' grid), and the north strip about 25 um of the tracker's rows.
set slice_channel_limit 12.0
set slice_margin 1.08
set slice_strips 62.0
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# physical views
proc read_physical {macros} {
    global lef_dir vt_tags
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach {vt tag} $vt_tags {
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $macro
    }
}

# timing views of one corner; the memory macros have a typical view only
proc read_timing {corner macro_libs} {
    global lib_dir vt_tags
    foreach {vt tag} $vt_tags {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro_lib $macro_libs {
        read_liberty $macro_lib
    }
}

# slow and fast corners in one session; CORNER in a macro's file name stands for the corner
proc read_corners {macro_libs} {
    global lib_dir vt_tags
    define_corners SS FF
    foreach corner {SS FF} {
        foreach {vt tag} $vt_tags {
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach macro_lib $macro_libs {
            read_liberty -corner $corner [string map [list CORNER $corner] $macro_lib]
        }
    }
}

# placement site in microns, from the cell library
proc site_size {} {
    global site_name
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
            return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
        }
    }
    error "no site $site_name"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# slack, skew, area and the worst paths of a stage, the paths into the stage's folder
proc report_figures {folder} {
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_clock_skew
    report_design_area
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $folder/setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $folder/hold_paths.rpt
}
