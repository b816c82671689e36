set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl

set design $::env(DESIGN)
read_db $build_dir/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# the port that drives a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {A CLK} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                return [clock_source [$pin getNet]]
            }
        }
    }
    return ""
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# every flop of clk becomes its scan twin, but for synchronizers and the tck domain
set swapped 0
set skipped_sync 0
set skipped_clock 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[regexp {(^|[./])u_\w*sync[./]} [$inst getName]]} {
        incr skipped_sync
        continue
    }
    if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} {
        incr skipped_clock
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, $skipped_sync synchronizer flops and $skipped_clock flops of other clocks kept"

global_connect

file mkdir $build_dir/scan
write_db $build_dir/scan/$design.odb
