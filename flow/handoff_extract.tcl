source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# The flow extracts the slow corner with maximum and the fast with minimum
# RC. The typical view takes the nominal rules, in a session of its own,
# since extraction drops the router's patches from the database.
set_thread_count $thread_count
read_libraries
read_db [file join $::env(HANDOFF_LAYOUT) tmu.odb]
extract_parasitics -ext_model_file [file join $::env(RCX_DIR) rules.openrcx.sky130A.nom.calibre]
write_spef $::env(HANDOFF_SPEF)
