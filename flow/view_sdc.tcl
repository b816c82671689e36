# Writes the functional constraints without their input drivers, which a timing model would
# count into every arc, and returns the file's path.
proc write_view_sdc {sdc build_dir corner} {
    set functional [open $sdc]
    set view_sdc_file $build_dir/views/view_$corner.sdc
    file mkdir $build_dir/views
    set view_sdc [open $view_sdc_file w]
    foreach line [split [read $functional] \n] {
        if {![regexp {set_driving_cell|drivers\.sdc} $line]} {
            puts $view_sdc $line
        }
    }
    close $functional
    close $view_sdc
    return $view_sdc_file
}
