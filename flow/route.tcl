source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# the SRAM masters must carry the antenna gate area of the run-time LEF copy,
# or the repair below cannot see the nets into them
set unprotected 0
foreach inst [macro_instances] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            incr unprotected
        }
    }
}
if {$unprotected > 0} {
    fail "$unprotected SRAM input pins have no antenna gate area: the layout was not made with the LEF copy"
}

# overflow of a congestion report, summed over the gaps between macros, the
# channels between macro rows, the macros themselves and the rest
proc gap_regions {} {
    set regions {}
    set macros [macro_instances]
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            set b [$second getBBox]
            if {$first eq $second} {
                continue
            }
            set low [expr {max([$a yMin], [$b yMin])}]
            set high [expr {min([$a yMax], [$b yMax])}]
            if {[$b xMin] >= [$a xMax] && $high > $low} {
                set nearer 1
                foreach other $macros {
                    set c [$other getBBox]
                    if {[$c xMin] >= [$a xMax] && [$c xMin] < [$b xMin] && min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])} {
                        set nearer 0
                    }
                }
                if {$nearer} {
                    lappend regions [list "gap [$first getName] | [$second getName]" [$a xMax] $low [$b xMin] $high]
                }
            }
            set left [expr {max([$a xMin], [$b xMin])}]
            set right [expr {min([$a xMax], [$b xMax])}]
            if {[$b yMin] >= [$a yMax] && $right > $left} {
                set nearer 1
                foreach other $macros {
                    set c [$other getBBox]
                    if {[$c yMin] >= [$a yMax] && [$c yMin] < [$b yMin] && min([$a xMax], [$c xMax]) > max([$a xMin], [$c xMin])} {
                        set nearer 0
                    }
                }
                if {$nearer} {
                    lappend regions [list "channel [$first getName] / [$second getName]" $left [$a yMax] $right [$b yMin]]
                }
            }
        }
        lappend regions [list "over [$first getName]" [$a xMin] [$a yMin] [$a xMax] [$a yMax]]
    }
    return $regions
}

proc report_gap_overflow {report_file summary_file} {
    set regions [gap_regions]
    set overflow [dict create]
    set total 0
    if {[file exists $report_file]} {
        set channel [open $report_file r]
        set text [read $channel]
        close $channel
        foreach {match capacity usage x1 y1 x2 y2} [regexp -all -inline \
            {capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
            set excess [expr {$usage - $capacity}]
            if {$excess <= 0} {
                continue
            }
            set x [to_dbu [expr {($x1 + $x2) / 2.0}]]
            set y [to_dbu [expr {($y1 + $y2) / 2.0}]]
            set name "elsewhere"
            foreach region $regions {
                lassign $region region_name rx1 ry1 rx2 ry2
                if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
                    set name $region_name
                    break
                }
            }
            dict incr overflow $name $excess
            incr total $excess
        }
    }
    set channel [open $summary_file w]
    puts $channel "overflow (tracks over capacity, summed over gcell edges) by gap and channel"
    foreach region $regions {
        set name [lindex $region 0]
        set value [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
        puts $channel [format "%8d  %s" $value $name]
    }
    set value [expr {[dict exists $overflow elsewhere] ? [dict get $overflow elsewhere] : 0}]
    puts $channel [format "%8d  %s" $value elsewhere]
    puts $channel [format "%8d  total" $total]
    close $channel
    puts "route: global-route overflow $total, by gap in $summary_file"
    return $total
}

proc report_corners {label} {
    puts "route: timing on $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
    }
}

# global routing
set congestion_file [file join $reports global_route_congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set overflow [report_gap_overflow $congestion_file [file join $reports global_route_overflow.rpt]]

# repair at both corners on the global routes, and the routes again
set hold_margin 0.10
proc repair_on_routes {} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_file
    return [report_gap_overflow $::congestion_file [file join $::reports global_route_overflow.rpt]]
}
estimate_parasitics -global_routing
report_corners "global routes"
repair_design
set overflow [repair_on_routes]

# antennas on the global routes; the SRAM inputs count through the LEF copy
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -ratio_margin 30
check_placement -verbose -report_file_name [file join $reports global_route_check.rpt]
connect_supplies

# the repeaters of the antenna repair sit on long nets, some of them late
set overflow [repair_on_routes]
connect_supplies
estimate_parasitics -global_routing
report_corners "global routes after repair"
save_stage global_route

# detailed routing only from a clean global route with timing nearly met
set setup_floor -0.10
set hold_floor -0.02
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$overflow > 0} {
    fail "global routing leaves an overflow of $overflow; see [file join $reports global_route_overflow.rpt]"
}
if {$worst_setup < $setup_floor * 1e-9 || $worst_hold < $hold_floor * 1e-9} {
    fail [format "timing on the global routes is not near met: setup %.3f ns, hold %.3f ns" \
        [expr {$worst_setup * 1e9}] [expr {$worst_hold * 1e9}]]
}

# detailed routing
set drc_file [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
detailed_route -check_only -output_drc $drc_file
set channel [open $drc_file r]
set violations [regexp -all {violation type:} [read $channel]]
close $channel

# fill, and the supplies of every cell
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [file join $reports route_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_antennas -report_file [file join $reports antenna.rpt]
save_stage route

# final views, written before any extraction, which drops the router's patches
set final_dir [file join $build_dir final]
file mkdir $final_dir
write_db [file join $final_dir tmu.odb]
write_def [file join $final_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]
report_design_area

# timing on extracted wires, slow with maximum and fast with minimum RC
foreach {corner rules} {slow max fast min} {
    extract_parasitics -for_timing -ext_model_file [file join $::env(RCX_DIR) rules.openrcx.sky130A.$rules.calibre]
    puts "route: extracted with $rules RC, corner $corner"
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
}
puts "route: $violations routing violations left"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
