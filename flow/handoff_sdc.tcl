source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# One mode's constraints as the top reads them: evaluated on the extracted
# layout at both corners, so that each port budget names its reference
# register and nothing calls the sign-off's procedures.
set mode $::env(HANDOFF_MODE)
set layout $::env(HANDOFF_LAYOUT)
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $layout tmu.odb]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(HANDOFF_DIR) tmu_[dict get {slow ss fast ff} $corner].spef]
}

set ::clock_tree_built 1
set ::sdc_file [file join [file dirname $::sdc_file] $mode.sdc]
read_constraints
set written [file join $::env(HANDOFF_DIR) tmu_$mode.sdc]
write_sdc $written

# The writer names the slow library in every set_driving_cell. The name is
# taken out, so that the file serves every corner as the source does.
set channel [open $written r]
set text [read $channel]
close $channel
if {[regsub -all {(set_driving_cell) -library \S+} $text {\1} text] == 0} {
    fail "$written: no set_driving_cell with a library name"
}
set channel [open $written w]
puts -nonewline $channel $text
close $channel
