set ::flow_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
}

# the stages up to placement, which open the one before them
proc open_stage {name} {
    set ::before_tree 1
    set_thread_count $::thread_count
    read_libraries
    read_db [file join $::build_dir $name.odb]
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db [file join $::build_dir $name.odb]
    write_def [file join $::build_dir $name.def]
}

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
    return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

proc snap {value pitch {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# constraints: any warning while reading means a name matched nothing
proc read_constraints {} {
    tee -variable log [list read_sdc $::sdc_file]
    if {[regexp {WARNING|Warning} $log]} {
        fail "constraints $::sdc_file: $log"
    }
    source [file join $::flow_dir layer_rc.tcl]
    if {$::signal_wire_estimate eq "fitted"} {
        dict for {layer values} $::fitted_layer_rc {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        }
        dict for {via resistance} $::fitted_via_resistance {
            set_layer_rc -via $via -resistance $resistance
        }
        set_wire_rc -signal -resistance [lindex $::fitted_signal_rc 0] -capacitance [lindex $::fitted_signal_rc 1]
    } else {
        set_wire_rc -signal -layer met2
    }
    if {$::clock_wire_estimate eq "fitted" && ![info exists ::before_tree]} {
        set_wire_rc -clock -resistance [lindex $::fitted_clock_rc 0] -capacitance [lindex $::fitted_clock_rc 1]
    } else {
        set_wire_rc -clock -layer met3
    }
}

# Slew and load repair on every net. Sign-off checks the nets that case
# analysis holds too (the scan enable and test mode trees), whose slews the
# repair takes as zero while they are held, so they are let go for it.
proc repair_limits {} {
    foreach {port value} $::held_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design
    foreach {port value} $::held_ports {
        set_case_analysis $value [get_ports $port]
    }
}

proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc check_constraints {} {
    tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    puts $log
    if {[regexp {There (is|are) [0-9]+} $log]} {
        fail "check_setup found gaps in the constraints"
    }
    tee -variable log {report_checks -unconstrained -path_delay max -group_path_count 1 -format end}
    puts $log
}

# every supply pin of every instance is on its net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 20} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are not connected"
    }
}

proc connect_supplies {} {
    add_global_connection -net $::power_net -inst_pattern .* -pin_pattern {^VPWR$} -power
    add_global_connection -net $::power_net -inst_pattern .* -pin_pattern {^VPB$}
    add_global_connection -net $::power_net -inst_pattern .* -pin_pattern {^vccd1$}
    add_global_connection -net $::ground_net -inst_pattern .* -pin_pattern {^VGND$} -ground
    add_global_connection -net $::ground_net -inst_pattern .* -pin_pattern {^VNB$}
    add_global_connection -net $::ground_net -inst_pattern .* -pin_pattern {^vssd1$}
    global_connect
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc find_macro {pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macro $pattern: [llength $found] instances match"
    }
    return [lindex $found 0]
}

# macro arrangement from the core size; all figures in microns from the core's lower left
proc macro_arrangement {core_width core_height macro_width macro_height} {
    set gap [expr {($core_width - 2 * $::macro_edge_margin - 4 * $macro_width) / 3.0}]
    set west_slack [expr {$core_height - 2 * $::macro_edge_margin - 3 * $macro_height}]
    set west_low [expr {max($::west_channel_min, $west_slack * $::west_channel_low_share)}]
    set west_high [expr {$west_slack - $west_low}]
    set columns {}
    for {set column 0} {$column < 4} {incr column} {
        lappend columns [expr {$::macro_edge_margin + $column * ($macro_width + $gap)}]
    }
    set west_rows [list $::macro_edge_margin \
        [expr {$::macro_edge_margin + $macro_height + $west_low}] \
        [expr {$core_height - $::macro_edge_margin - $macro_height}]]
    set east_north [expr {$core_height - $::north_channel - $macro_height}]
    set east_south [expr {$east_north - $::middle_channel - $macro_height}]
    set south_region [expr {$east_south - $::south_channel}]
    return [dict create gap $gap west_low $west_low west_high $west_high columns $columns \
        west_rows $west_rows east_rows [list $east_south $east_north] south_region $south_region]
}

# routing violations in a report of the detailed router
proc count_violations {drc_file} {
    if {![file exists $drc_file]} {
        fail "the router wrote no violation report $drc_file"
    }
    set channel [open $drc_file r]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# Antennas on the routed wires. The router's own antenna cure (diodes and
# layer jumps) leaves most nets clean, and a repair estimates the wires again
# and over-repairs, so it runs only where the check finds a violation.
proc route_antennas {drc_file reports} {
    set diode_master sky130_fd_sc_hd__diode_2
    set round 0
    set violations [count_violations $drc_file]
    while {[check_antennas -report_file [file join $reports antenna_route_$round.rpt]] > 0} {
        if {$round >= 3} {
            puts "antenna violations left after $round repair rounds"
            break
        }
        incr round
        puts "antenna repair round $round"
        repair_antennas $diode_master -ratio_margin 30
        connect_supplies
        detailed_route -output_drc $drc_file -verbose 1
        set violations [count_violations $drc_file]
        puts "$violations routing violations after antenna round $round"
    }
    return $violations
}
