source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# A written mode read back on the layout alone, as the top will read it.
# It must call nothing of the sign-off's, and every name must match.
set sdc $::env(HANDOFF_SDC)
set channel [open $sdc r]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|proc)\s|at_mean_arrival} $text line]} {
    fail "$sdc is not self-contained: $line"
}
read_libraries
read_db [file join $::env(HANDOFF_LAYOUT) tmu.odb]
set ::sdc_file $sdc
read_constraints
puts "$sdc: [llength [all_clocks]] clocks, read back"
