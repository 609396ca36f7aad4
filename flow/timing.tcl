source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# timing of the final layout on its extracted wires, one mode at both corners
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
set database [file join $build_dir final tmu.odb]
if {[info exists ::env(TIMING_DATABASE)]} {
    set database $::env(TIMING_DATABASE)
}
read_db $database
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
set ::sdc_file [file join [file dirname $::sdc_file] $mode.sdc]
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [file join [file dirname $database] tmu_$corner.spef]
}
puts "timing: mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min_max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
