source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# recovery and removal of the released pixel reset at both corners, on the
# database that RESET_DATABASE names (the clock tree stage by default)
set database [file join $build_dir cts.odb]
if {[info exists ::env(RESET_DATABASE)]} {
    set database $::env(RESET_DATABASE)
}
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $sram_lib
read_db $database
read_constraints
set_layers
set block [ord::get_db_block]

# propagated clocks once the trees are built
set clocked 0
foreach inst [$block getInsts] {
    if {[string match pix_clk_* [$inst getName]]} {
        set clocked 1
        break
    }
}
if {$clocked} {
    set_propagated_clock [all_clocks]
}
# extracted wires where RESET_PARASITICS names their prefix, else the placement's estimate
if {[info exists ::env(RESET_PARASITICS)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESET_PARASITICS)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# the tree as built: its cells and nets still marked, and no other cell on it
set tree_cells 0
set tree_nets 0
set problems {}
foreach net [$block getNets] {
    if {![string match pix_reset_* [$net getName]]} {
        continue
    }
    incr tree_nets
    if {![$net isDoNotTouch]} {
        lappend problems "net [$net getName] lost dont_touch"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
            && ![string match pix_reset_* [$inst getName]]} {
            lappend problems "[$inst getName] was put on [$net getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match pix_reset_* [$inst getName]]} {
        incr tree_cells
        if {![$inst isDoNotTouch]} {
            lappend problems "cell [$inst getName] lost dont_touch"
        }
    }
}
puts "reset check: $tree_cells tree buffers, $tree_nets tree nets in $database"

set source [get_pins -of_objects [get_cells u_pix_reset.stage2_q*] -filter "name == CLK"]
set sinks [get_pins -hierarchical -filter "name == RESET_B || name == SET_B"]
foreach corner {slow fast} {
    foreach {delay check} {max recovery min removal} {
        set paths [find_timing_paths -from $source -to $sinks -path_delay $delay -scenes $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend problems "no $check path at $corner"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "reset check: %-4s %-8s worst slack %.3f ns at %s" $corner $check $slack \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
        if {$slack < 0} {
            lappend problems "$check at $corner fails by [format %.3f $slack] ns"
        }
    }
    report_checks -from $source -to $sinks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -violators > [file join $build_dir reports reset_limits.rpt]
if {[llength $problems] > 0} {
    fail [join $problems "; "]
}
