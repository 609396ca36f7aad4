source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# One corner's timing view, alone in its session. With several corners
# loaded the fast view takes the slow delays, which would hide hold misses
# at the top.
set corner $::env(HANDOFF_CORNER)
set cell_lib $::env(HANDOFF_CELL_LIB)
set view_dir $::env(HANDOFF_DIR)
set_thread_count $thread_count
read_liberty $cell_lib
read_liberty $sram_lib
read_db [file join $::env(HANDOFF_LAYOUT) tmu.odb]

# parasitics of the same layout
set spef [file join $view_dir tmu_$corner.spef]
tee -variable log [list read_spef $spef]
if {[regexp {WARNING|Warning} $log]} {
    fail "$spef does not match the layout: $log"
}
tee -variable log {report_parasitic_annotation}
if {![regexp {Found 0 partially} $log]} {
    fail "$spef leaves nets partly unannotated: $log"
}

# Functional constraints without the input drive and the clock uncertainty.
# A driving cell can be counted into every arc, and the top adds its own
# uncertainty to the clock at the block's pin.
set source [open [file join [file dirname $::sdc_file] func.sdc] r]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_clock_uncertainty)\s}]
if {[llength $lines] - [llength $kept] != 3} {
    fail "expected one set_driving_cell and two set_clock_uncertainty lines in func.sdc"
}
set ::sdc_file [file join $view_dir logs model_func.sdc]
set copy [open $::sdc_file w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_constraints

regexp {__(\w+)\.lib$} $cell_lib -> condition
write_timing_model -library_name ${design_top}_$condition -cell_name $design_top [file join $view_dir tmu_$corner.lib]
