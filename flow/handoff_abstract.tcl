source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# Every layer up to met5 is closed over the whole die. The met5 straps leave
# gaps of 10.4 um, too narrow to be worth keeping open for the top.
read_db [file join $::env(HANDOFF_LAYOUT) tmu.odb]
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_DIR) tmu.lef]
