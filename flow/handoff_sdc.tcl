# Hand-off constraints of the slice, one timing session a mode and corner. The port budgets count
# from the register nearest the mean clock arrival at the corner, so each corner has its own file.
#
# STEP=write reads the final layout, its parasitics and the project's constraints of MODE, as sign-off
# times the top (the partitions by their Liberty views), and writes the constraints back out with
# every number and object resolved, so that they source nothing. STEP=read times the final netlist
# from a fresh session with those written constraints alone. Both print one line
#   handoff MODE CORNER STEP setup SLACK hold SLACK
# with the worst slack in ps over every check of the mode (register, port, recovery and removal).
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
source $script_dir/reduce_slice/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_sdc $handoff_dir/sdc/reduce_slice_${mode}_$corner.sdc

proc fail {message} {
    puts "handoff $::mode $::corner $::step: FAIL $message"
    exit 1
}

read_timing $corner [string map [list CORNER $corner] $corner_libs]

if {$step eq "write"} {
    read_db $build_dir/final/reduce_slice.odb
    read_spef $build_dir/final/reduce_slice.spef
    set ::clock_tree_built 1
    if {[catch {read_sdc constraints/reduce_slice/$mode.sdc} message]} {
        fail "constraints: $message"
    }
    set_propagated_clock [all_clocks]
    file mkdir [file dirname $handoff_sdc]
    write_sdc -no_timestamp $handoff_sdc.body
    set body [open $handoff_sdc.body]
    set sdc [open $handoff_sdc w]
    puts $sdc "# reduce_slice, mode $mode, corner $corner: the constraints as timed at sign-off, with every"
    puts $sdc "# number and object resolved; times in ps and capacitances in fF, as in the ASAP7 Liberty views"
    puts -nonewline $sdc [read $body]
    close $body
    close $sdc
    file delete $handoff_sdc.body
} elseif {$step eq "read"} {
    if {![file readable $handoff_sdc]} {
        fail "missing $handoff_sdc"
    }
    read_verilog $build_dir/final/reduce_slice.v
    link_design reduce_slice
    read_spef $build_dir/final/reduce_slice.spef
    if {[catch {read_sdc $handoff_sdc} message]} {
        fail "constraints: $message"
    }
} else {
    fail "unknown step $step"
}

# ps, from the timer's seconds
proc worst {side} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e29 || $slack < -1e29} {
        fail "no $side path"
    }
    format %.1f [expr {$slack * 1e12}]
}
puts "handoff $mode $corner $step setup [worst max] hold [worst min]"
