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
# a tie cell beside some cells breaks the nitride poly cut spacing (npc.2): keep a site free
set_placement_padding -masters $tie_master -left 1 -right 1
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

# Overflow by gap and channel, from the router's congestion report: usage
# over capacity, summed over the gcell edges of each region. This is the
# router's own overflow on its real capacity.
proc report_gap_overflow {report_file summary_file} {
    set regions [gap_regions]
    set overflow [dict create]
    set edges [dict create]
    set total 0
    set total_edges 0
    # The router writes the report only where some gcell is congested; the
    # caller deletes it before each route, so a missing file means none.
    set text ""
    if {[file exists $report_file]} {
        set channel [open $report_file r]
        set text [read $channel]
        close $channel
    }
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
        dict incr edges $name
        incr total $excess
        incr total_edges
    }
    set channel [open $summary_file w]
    puts $channel "overflow (tracks over capacity, summed over gcell edges) by gap and channel"
    puts $channel [format "%8s %6s  %s" overflow edges region]
    foreach name [concat [lmap region $regions {lindex $region 0}] elsewhere] {
        set value [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
        set count [expr {[dict exists $edges $name] ? [dict get $edges $name] : 0}]
        puts $channel [format "%8d %6d  %s" $value $count $name]
    }
    puts $channel [format "%8d %6d  total" $total $total_edges]
    close $channel
    puts "route: global-route overflow $total on $total_edges gcell edges, by gap in $summary_file"
    return [list $total $total_edges]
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

# Run r09 lowered the global router's capacity at two macro corners, where
# the detailed router had left shorts. With the fewer nets across the south
# bank row the lowered capacity itself made all of the overflow there (833 of
# 895), and the detailed router routes those corners clean without it.

# The router weighs each net by its slack, and the slacks of new nets are
# guesses until they are routed. Where the channels are full, a late net that
# a repair made was sent far round (4 mm for a 0.5 mm hop in run r17) while
# nets with slack kept the short tracks. Where the settings ask for it, all
# nets are routed once more with the slacks of their routes, and that route
# stands only if the worst setup slack gains and the overflow does not grow.
proc route_with_slacks {overflow} {
    if {!$::global_route_with_slacks} {
        return $overflow
    }
    estimate_parasitics -global_routing
    set before [sta::worst_slack_cmd max]
    set trial_file [file join $::reports global_route_congestion_trial.rpt]
    file delete $trial_file
    begin_trial
    hold_detours
    global_route -allow_congestion -congestion_report_file $trial_file
    estimate_parasitics -global_routing
    for {set pass 1} {$pass < $::global_route_detour_passes} {incr pass} {
        if {[hold_detours] == 0} {
            break
        }
        file delete $trial_file
        global_route -allow_congestion -congestion_report_file $trial_file
        estimate_parasitics -global_routing
    }
    set after [sta::worst_slack_cmd max]
    set trial [report_gap_overflow $trial_file [file join $::reports global_route_overflow_trial.rpt]]
    if {$after > $before && [lindex $trial 1] <= [lindex $overflow 1]} {
        end_trial -keep
        file delete $::congestion_file
        if {[file exists $trial_file]} {
            file copy $trial_file $::congestion_file
        }
        file copy -force [file join $::reports global_route_overflow_trial.rpt] [file join $::reports global_route_overflow.rpt]
        puts [format "route: routed again with the slacks of the routes, setup %.3f ns for %.3f ns" [expr {$after * 1e9}] [expr {$before * 1e9}]]
        return $trial
    }
    end_trial -undo
    estimate_parasitics -global_routing
    puts [format "route: the route with the slacks of the routes, setup %.3f ns, is taken back (%.3f ns)" [expr {$after * 1e9}] [expr {$before * 1e9}]]
    return $overflow
}

# Where the settings ask for it, a net on a failing path that its route takes
# far round, while nets with slack keep the short tracks, is held to a length
# near its pins' span; such nets are routed first. In the grade's west channels
# each route sent a few such nets 4 mm round the west columns for spans of
# 500 um, and other nets took their place in the next route, so the nets are
# held in passes.
proc hold_detours {} {
    if {$::global_route_detour_passes == 0} {
        return 0
    }
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    if {[dict size $nets] == 0} {
        return 0
    }
    set length_file [file join $::reports global_route_detours.txt]
    report_wire_length -net [dict keys $nets] -global_route -file $length_file
    set channel [open $length_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set held 0
    foreach line $lines {
        if {![regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
            continue
        }
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sta_net [get_nets -quiet $name]
        if {[llength $xs] < 2 || $sta_net eq ""} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        if {$length > $::detour_ratio * $span + $::detour_allowance} {
            set_net_routing -max_length [expr {$::detour_hold_ratio * $span + $::detour_allowance}] $sta_net
            puts [format "route: %s held, %.0f um of route for a span of %.0f um" $name $length $span]
            incr held
        }
    }
    return $held
}
set detour_ratio 2.0
set detour_hold_ratio 1.3
set detour_allowance 100.0

# global routing
set congestion_file [file join $reports global_route_congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set overflow [route_with_slacks [report_gap_overflow $congestion_file [file join $reports global_route_overflow.rpt]]]

# repair at both corners on the global routes, and the routes again: slew
# and load first, then setup and hold
set hold_margin 0.10
proc repair_on_routes {} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_limits
    if {$::global_route_setup_margin > 0} {
        repair_timing -setup -hold -hold_margin $::hold_margin -setup_margin $::global_route_setup_margin
    } else {
        repair_timing -setup -hold -hold_margin $::hold_margin
    }
    detailed_placement
    file delete $::congestion_file
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_file
    return [route_with_slacks [report_gap_overflow $::congestion_file [file join $::reports global_route_overflow.rpt]]]
}
estimate_parasitics -global_routing
report_corners "global routes"
set overflow [repair_on_routes]

# antennas on the global routes; the SRAM inputs count through the LEF copy.
# Every antenna repair is followed by the design's own repair, since its
# repeaters sit on long nets (the worst slew of r10 was at one of them).
# Where the settings ask for it, a round that leaves setup worse than the
# round before, or more gcell edges over capacity, is taken back, as in the
# timing rounds after detailed routing, and the rounds end there; the antenna
# repair after detailed routing then takes the rest.
set diode_master sky130_fd_sc_hd__diode_2
foreach round {1 2} {
    if {$global_route_undo_worse_rounds} {
        estimate_parasitics -global_routing
        set setup_before [sta::worst_slack_cmd max]
        set overflow_before $overflow
        set congestion_before [file join $reports global_route_congestion_before.rpt]
        file delete $congestion_before
        if {[file exists $congestion_file]} {
            file copy $congestion_file $congestion_before
        }
        begin_trial
    }
    repair_antennas $diode_master -ratio_margin 30
    connect_supplies
    # the nets that the antenna repair changed, routed before the design repair
    global_route -start_incremental
    file delete $congestion_file
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
    report_gap_overflow $congestion_file [file join $reports global_route_overflow.rpt]
    set overflow [repair_on_routes]
    connect_supplies
    if {$global_route_undo_worse_rounds} {
        estimate_parasitics -global_routing
        set setup_after [sta::worst_slack_cmd max]
        if {$setup_after < $setup_before - 0.01e-9 || [lindex $overflow 1] > [lindex $overflow_before 1]} {
            end_trial -undo
            set overflow_after $overflow
            set overflow $overflow_before
            file delete $congestion_file
            if {[file exists $congestion_before]} {
                file copy $congestion_before $congestion_file
            }
            report_gap_overflow $congestion_file [file join $reports global_route_overflow.rpt]
            puts [format "route: antenna and repair round %d taken back: setup %.3f ns for %.3f ns, %d gcell edges over capacity for %d" \
                $round [expr {$setup_after * 1e9}] [expr {$setup_before * 1e9}] [lindex $overflow_after 1] [lindex $overflow_before 1]]
            break
        }
        end_trial -keep
    }
}
check_placement -verbose -report_file_name [file join $reports global_route_check.rpt]
estimate_parasitics -global_routing
report_corners "global routes after repair"

# Detailed routing starts only from a global route that it can finish, with
# timing nearly met: a handful of gcell edges over their real capacity at most,
# and setup within half a nanosecond. The base laid out afresh from the
# short-frames mend read -0.389 ns here, on a 0.868 pF net from the pixel
# control's set-valid copy to the front, and +0.54 ns on the extraction of its
# detailed routes (run r20).
lassign $overflow overflow_tracks overflow_edges
set overflow_edge_limit 10
set setup_floor -0.50
set hold_floor -0.02
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set problems {}
if {$overflow_edges > $overflow_edge_limit} {
    lappend problems "global routing leaves $overflow_tracks tracks of overflow on $overflow_edges gcell edges, over the limit of $overflow_edge_limit edges; see [file join $reports global_route_overflow.rpt]"
}
if {$worst_setup < $setup_floor * 1e-9 || $worst_hold < $hold_floor * 1e-9} {
    lappend problems [format "timing on the global routes is not near met: setup %.3f ns, hold %.3f ns" \
        [expr {$worst_setup * 1e9}] [expr {$worst_hold * 1e9}]]
}
if {[llength $problems] > 0} {
    # kept under another name, so that the next stage cannot start from it
    write_db [file join $build_dir global_route_unfit.odb]
    fail [join $problems "; "]
}
puts [format "global route: overflow %d tracks on %d gcell edges (limit %d edges), setup %.3f ns, hold %.3f ns" \
    $overflow_tracks $overflow_edges $overflow_edge_limit [expr {$worst_setup * 1e9}] [expr {$worst_hold * 1e9}]]
save_stage global_route

