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
set clock_gate_master ICGx4_ASAP7_75t_L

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

# Each memory clock pin's gate stands in the row level with the pin, just outside the macro's
# keep-out and its end cap, so that the gated clock is a short stub. The gate takes a cell strong
# enough for the pin's 25 fF and stays fixed for the rest of the flow.
proc place_memory_clock_gates {gate_master expected} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $gate_master]
    set site [[lindex [$block getRows] 0] getSpacing]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {rclk wclk clk}} {
                continue
            }
            set gate ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                    set gate [$load getInst]
                }
            }
            if {$gate eq ""} {
                continue
            }
            $gate swapMaster $master
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set box [$inst getBBox]
            set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
            set row ""
            foreach candidate [$block getRows] {
                set row_box [$candidate getBBox]
                if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax]
                        && (($west && [$row_box xMax] <= [$box xMin]) || (!$west && [$row_box xMin] >= [$box xMax]))} {
                    if {$row eq "" || ($west ? [$row_box xMax] > [[$row getBBox] xMax] : [$row_box xMin] < [[$row getBBox] xMin])} {
                        set row $candidate
                    }
                }
            }
            if {$row eq ""} {
                error "no row beside [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set row_box [$row getBBox]
            set width [$master getWidth]
            set step [expr {$west ? -$site : $site}]
            set x [expr {$west ? [$row_box xMax] - $width : [$row_box xMin]}]
            set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
            set free 0
            for {set tries 0} {$tries < 400 && !$free} {incr tries} {
                set free [expr {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]}]
                foreach other [$block getInsts] {
                    if {!$free} {
                        break
                    }
                    if {$other eq $gate || ![$other isPlaced] || [[$other getMaster] isBlock]} {
                        continue
                    }
                    set other_box [$other getBBox]
                    if {[$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]
                            && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
                        set free 0
                    }
                }
                if {!$free} {
                    incr x $step
                }
            }
            if {!$free} {
                error "no free sites beside [$inst getName]"
            }
            $gate setOrient [$row getOrient]
            $gate setLocation $x [$row_box yMin]
            $gate setPlacementStatus FIRM
            lappend placed [$gate getName]
        }
    }
    if {[llength $placed] != $expected} {
        error "placed [llength $placed] memory clock gates, expected $expected"
    }
    puts "floorplan: [llength $placed] memory clock gates beside their pins"
}
