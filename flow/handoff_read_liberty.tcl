source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# a timing view read back in a session of its own
set library $::env(HANDOFF_LIBERTY)
tee -variable log [list read_liberty $library]
if {[regexp {WARNING|Warning|ERROR|Error} $log]} {
    fail "$library: $log"
}
set cells [get_lib_cells */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design_top} {
    fail "$library: expected the one cell $design_top, found [llength $cells]"
}
puts "$library: cell $design_top with [llength [get_lib_pins */$design_top/*]] pins"
