set input_dir $::env(FLAT_DIR)
set report_dir $::env(REPORT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [file join $::env(SDC_DIR) $mode.sdc]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}

proc fail {message} {
    puts "flat timing $::mode $::corner: FAIL $message"
    exit 1
}

# runs a step, fails on an error and returns its report and warnings
proc run_step {step script} {
    if {[catch {uplevel 1 [list with_output_to_variable step_output $script]} message]} {
        fail "$step: $message"
    }
    upvar 1 step_output output
    puts -nonewline $output
    list $output [lsearch -all -inline -nocase -regexp [split $output \n] {warning|error}]
}

# inputs
foreach file [list $input_dir/reduce_slice.v $input_dir/reduce_slice.spef $input_dir/reduce_partition.v \
        $input_dir/reduce_partition.spef $sdc_file] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
file mkdir $report_dir

# cells of all three flavours and the memories at this corner
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
        if {![llength $libs]} {
            fail "no $group $vt library at $corner"
        }
        read_liberty [lindex $libs 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}

# both netlists, the partition as its netlist
read_verilog $input_dir/reduce_partition.v
read_verilog $input_dir/reduce_slice.v
link_design reduce_slice
if {[llength [get_cells $partitions]] != [llength $partitions]} {
    fail "link: [llength [get_cells $partitions]] of [llength $partitions] partitions"
}

# Fill, decap and tap cells have no timing view and are linked as empty boxes. Any other
# cell without a view would drop its paths, so it fails the check.
set masters {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        dict set masters [get_property $cell ref_name] 1
    }
}
foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""
            && ![regexp {^(FILLERxp5|FILLER|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(R|L|SL)$} $master]} {
        fail "link: no timing view of $master"
    }
}

# parasitics of both levels
lassign [run_step "top parasitics" {read_spef $input_dir/reduce_slice.spef}] output warnings
if {[llength $warnings]} {
    fail "top parasitics: [lindex $warnings 0]"
}
foreach partition $partitions {
    lassign [run_step "$partition parasitics" {read_spef -path $partition $input_dir/reduce_partition.spef}] output warnings
    if {[llength $warnings]} {
        fail "$partition parasitics: [lindex $warnings 0]"
    }
}

# every driver with a load is annotated
# Drivers without a load (the unused carry outputs of adders, for one) have no wire in either
# file and are only counted.
lassign [run_step annotation {report_parasitic_annotation -report_unannotated}] output warnings
if {![regexp {Found ([0-9]+) partially unannotated} $output -> partial]} {
    fail "annotation: no count of partly annotated drivers"
}
if {$partial > 0} {
    fail "$partial drivers with parasitics in part"
}
set unloaded 0
set unannotated {}
foreach line [split $output \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] nets without parasitics, driven by [join [lrange $unannotated 0 4] {, }]"
}

# constraints after the wires, so that the port budgets take the mean arrival that they give
set ::clock_tree_built 1
lassign [run_step constraints {read_sdc $sdc_file}] output warnings
if {[llength $warnings]} {
    fail "constraints not read in full: [join $warnings {; }]"
}
set_propagated_clock [all_clocks]

# The specification's derate is set again, so that a mode file without it still gets it. The
# memories keep the wider derate of their own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# gaps in the constraints
# rst_n and trst_n are bounded by set_max_delay alone, so they are the only ports without an
# input delay.
lassign [run_step "constraint gaps" {check_setup -verbose}] output warnings
set gap ""
foreach line [split $output \n] {
    if {[regexp -nocase {^warning} $line]} {
        set gap $line
    } elseif {[regexp {^\s+(\S+)$} $line -> object]} {
        if {![string match {*input ports missing set_input_delay*} $gap] || $object ni {rst_n trst_n}} {
            fail "constraint gaps: $gap $object"
        }
    } elseif {[string trim $line] ne ""} {
        fail "constraint gaps: $line"
    }
}

