source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set_thread_count $thread_count
set final_dir [file join $build_dir final]
read_db [file join $final_dir tmu.odb]
write_gds -tech $::env(GDS_TECH) -cells [list $::env(CELL_GDS) $::env(SRAM_GDS)] [file join $final_dir tmu.gds]
