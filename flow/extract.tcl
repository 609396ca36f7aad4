source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# parasitics of a routed database, slow with maximum and fast with minimum RC
set database $::env(EXTRACT_DATABASE)
set prefix $::env(EXTRACT_PREFIX)
set_thread_count $thread_count
read_libraries
read_db $database
file mkdir [file dirname $prefix]
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file [file join $::env(RCX_DIR) rules.openrcx.sky130A.$rules.calibre]
    write_spef ${prefix}_$corner.spef
}
