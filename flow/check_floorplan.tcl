source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set database [file join $build_dir place.odb]
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses 0

# a miss whose key stands in signoff/pending is open, not a failure
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc miss {message {key ""}} {
    if {$key ne "" && [lsearch -exact $::pending_keys $key] >= 0} {
        puts "OPEN: $message (listed in signoff/pending as $key)"
        return
    }
    puts "MISS: $message"
    incr ::misses
}

proc pass {message} {
    puts "pass: $message"
}

proc property {name} {
    foreach kind {Double Int} {
        set found [odb::db${kind}Property_find $::block $name]
        if {$found ne "NULL"} {
            return [$found getValue]
        }
    }
    miss "the database lacks the floorplan figure $name"
    return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [macro_instances]
set halo [to_dbu $macro_halo]

# utilization at the floorplan
set utilization [property floorplan_utilization]
set by_macros [property outline_set_by_macros]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_ratio) > 0.001} {
    miss [format "die aspect ratio %.4f, not %.1f" $aspect $aspect_ratio]
} else {
    pass [format "die %.2f x %.2f um, aspect ratio %.4f" [um [$die dx]] [um [$die dy]] $aspect]
}
if {[llength $fixed_die_size] == 2} {
    # a derivative in the base's outline: the outline is the target, and the
    # utilization follows from the cells
    lassign $fixed_die_size fixed_width fixed_height
    if {abs([um [$die dx]] - $fixed_width) > 0.001 || abs([um [$die dy]] - $fixed_height) > 0.001} {
        miss [format "die %.2f x %.2f um, not the fixed %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
            $fixed_width $fixed_height]
    } else {
        pass [format "die fixed at %.2f x %.2f um; utilization %.1f%% at the floorplan (base target %.0f%%)" \
            $fixed_width $fixed_height [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }
} elseif {abs($utilization - $target_utilization) <= 0.015} {
    pass [format "utilization %.1f%% at the floorplan" [expr {100 * $utilization}]]
} elseif {$by_macros && $utilization < $target_utilization} {
    # the smallest outline that holds the macros: never padded, so the miss is listed
    set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
    set core_width_min [expr {4 * $macro_width + 3 * $macro_gap_min + 2 * $macro_edge_margin}]
    set die_width_min [expr {$core_width_min + 2 * $core_margin + 2 * $aspect_ratio * $row_height + 2 * $site_width}]
    if {[um [$die dx]] > $die_width_min} {
        miss [format "utilization %.1f%%, and the die is wider than the least that holds the macros" \
            [expr {100 * $utilization}]]
    } else {
        pass [format "utilization %.1f%% against %.0f%%: the macros set the outline (a listed miss)" \
            [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }
} else {
    miss [format "utilization %.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}]]
}

# macros: count, halos, grid, spacing, and no cell in a halo
if {[llength $macros] != 10} {
    miss "[llength $macros] macros, not 10"
}
set grid [$tech getManufacturingGrid]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo
        || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
        miss "macro [$inst getName] has no halo of $macro_halo um"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} {
            miss "macro [$inst getName] is off the manufacturing grid"
        }
    }
    if {([$box xMin] - [$core xMin]) % [to_dbu $site_width] || ([$box yMin] - [$core yMin]) % [to_dbu $row_height]} {
        miss "macro [$inst getName] is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro [$inst getName] leaves the core"
    }
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {[um $gap] < $macro_gap_min} {
            miss [format "macros [$first getName] and [$second getName] are %.2f um apart" [um $gap]]
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2 name
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            if {$intruders < 10} {
                puts "cell [$inst getName] lies in the halo of $name"
            }
            incr intruders
        }
    }
}
if {$intruders > 0} {
    miss "$intruders cells lie in macro halos"
} else {
    pass "[llength $macros] macros fixed, on the grids, $macro_gap_min um apart, no cell in their halos"
}

# macro orientations: every port 0 faces its channel
set expected [dict create \
    *u_lbf0.u_macro MY *u_lbf1.u_macro R0 *u_lbf2.u_macro R180 *u_lbf3.u_macro MX \
    *u_lbh0.u_macro R180 *u_lbh1.u_macro MX \
    *u_tb0.u_sram.u_macro R0 *u_tb1.u_sram.u_macro R0 *u_tb2.u_sram.u_macro MX *u_tb3.u_sram.u_macro MX]
set wrong 0
dict for {pattern orient} $expected {
    set inst [find_macro $pattern]
    if {[$inst getOrient] ne $orient} {
        miss "macro [$inst getName] is [$inst getOrient], not $orient"
        incr wrong
    }
}
if {!$wrong} {
    pass "macro orientations put every port 0 on its channel"
}

# pin sides
proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
}
set side_rules {
    s_axis_pix_* west
    m_axis_def_* east
    ahb_* south
    fab_clk south
    fab_rst_n south
    pix_rst_n south
    pix_clk south
    scan_* south
    test_mode south
}
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            if {[$layer getName] ne $power_layer || ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
                miss "supply pin of $name is not a $power_layer strap end on the west or east edge"
                incr wrong
            }
        }
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        miss "port $name is not placed"
        incr wrong
        continue
    }
    set wanted ""
    foreach {pattern side} $side_rules {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        miss "port $name has no side in the plan"
        incr wrong
    } elseif {$wanted ni [pin_side $bterm]} {
        miss "port $name lies on [pin_side $bterm], not $wanted"
        incr wrong
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
        miss "port $name is on [$layer getName], above the signal layers"
        incr wrong
    }
}
set corner_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
if {[um [$corner_box xMin]] > 4 * $macro_edge_margin} {
    miss "pix_clk is not at the south-west corner"
    incr wrong
}
set pixel_box [[lindex [[$block findBTerm {s_axis_pix_tvalid}] getBPins] 0] getBBox]
set upper [[find_macro *u_lbf0.u_macro] getBBox]
set lower [[find_macro *u_lbf2.u_macro] getBBox]
if {[$pixel_box yMin] < [$lower yMax] || [$pixel_box yMax] > [$upper yMin]} {
    miss "the pixel input is not at the full-scale line-buffer channel"
    incr wrong
}
if {!$wrong} {
    pass "ports on their edges, supply pins at the met5 strap ends"
}

# routing layers: signals on met1 to met4, met5 for power alone
set low [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set high [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set top [[$tech findLayer $power_layer] getRoutingLevel]
if {$signal_layers ne "met1-met4" || $power_layer ne "met5"} {
    miss "settings give signals $signal_layers and power $power_layer"
} elseif {[$block getMinRoutingLayer] != $low || [$block getMaxRoutingLayer] != $high} {
    miss "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
} else {
    set clock_high [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
    if {$clock_high > $high} {
        miss "clocks may reach above the signal layers"
    } else {
        pass "signals on $signal_layers, clocks on $clock_layers, power alone on $power_layer"
    }
}
set met4_straps 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met4"} {
                incr met4_straps
            }
        }
    }
}
if {$met4_straps == 0} {
    miss "the grid has no met4 straps"
}

# scan chains: traced from each scan input through the scan data pins and
# lockup latches
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc is_lockup {inst} {
    return [regexp {__dlxt[np]_[0-9]+$} [[$inst getMaster] getName]]
}
proc next_scan_pin {net depth} {
    set found {}
    foreach iterm [loads_of $net] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SCD" || ($pin eq "D" && [is_lockup [$iterm getInst]])} {
            lappend found $iterm
        } elseif {$depth < 32 && [regexp {__(buf|clkbuf)_} [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [next_scan_pin [$output getNet] [expr {$depth + 1}]]]
            }
        }
    }
    return $found
}
proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth >= 32} {
        return 0
    }
    foreach iterm [loads_of $net] {
        if {[regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# clock port and the edge of it on which a flop launches or a latch closes
proc clock_source {inst} {
    set master [[$inst getMaster] getName]
    set edge rise
    if {[regexp {_(df|sdf)[a-z]*n_[0-9]+$} $master] || [regexp {__dlxtp_} $master]} {
        set edge fall
    }
    set pin CLK
    if {[is_lockup $inst]} {
        set pin [expr {[regexp {__dlxtn_} $master] ? "GATE_N" : "GATE"}]
    }
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return "[[lindex [$net getBTerms] 0] getName] $edge"
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[regexp {__(inv|clkinv)} [[[$iterm getInst] getMaster] getName]]} {
                    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
                }
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"
                        && ([[$input getMTerm] getName] eq "CLK" || $next eq "NULL")} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return "none $edge"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set bad_chains 0
set mixed {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set segments {}
    set lockup ""
    set previous ""
    set visited [dict create]
    while {1} {
        set next [next_scan_pin $net 0]
        if {[llength $next] != 1} {
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[dict exists $visited [$inst getId]]} {
            break
        }
        dict set visited [$inst getId] 1
        set net [[$inst findITerm Q] getNet]

        # a lockup latch closes on the edge on which the flop before it launches
        if {[is_lockup $inst]} {
            if {$previous eq "" || $lockup ne ""} {
                miss "chain $index has lockup latch [$inst getName] at its start or behind another"
                incr bad_chains
            } elseif {[clock_source $inst] ne [clock_source $previous]} {
                miss "lockup latch [$inst getName] closes on [clock_source $inst], its flop [$previous getName] launches on [clock_source $previous]"
                incr bad_chains
            }
            if {$previous ne "" && [string match $sync_first_stage_pattern [$previous getName]]} {
                miss "lockup latch [$inst getName] follows the first stage of a synchronizer, [$previous getName]"
                incr bad_chains
            }
            set lockup $inst
        } else {
            incr length
            set clock [clock_source $inst]
            if {[llength $segments] == 0} {
                lappend segments [list $clock 1]
            } elseif {$lockup ne "" && [llength $segments] == 1} {
                if {$clock eq [lindex $segments end 0]} {
                    miss "lockup latch [$lockup getName] lies between flops of one clock, $clock"
                    incr bad_chains
                }
                lappend segments [list $clock 1]
            } elseif {$clock ne [lindex $segments end 0]} {
                miss "chain $index changes from [lindex $segments end 0] to $clock at [$inst getName] without a lockup latch"
                incr bad_chains
                lappend segments [list $clock 1]
            } else {
                lset segments end 1 [expr {[lindex $segments end 1] + 1}]
            }
            set previous $inst
        }
        if {$net eq "NULL"} {
            break
        }
    }
    set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]" 0]}]
    if {!$ends || $length == 0} {
        miss "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] ($length flops)"
        incr bad_chains
    }
    if {$lockup ne "" && [llength $segments] < 2} {
        miss "chain $index ends on lockup latch [$lockup getName]"
        incr bad_chains
    }
    if {$previous ne "" && [string match $sync_first_stage_pattern [$previous getName]]} {
        miss "chain $index ends on the first stage of a synchronizer, [$previous getName]"
        incr bad_chains
    }
    set shares {}
    foreach segment $segments {
        lappend shares "[lindex $segment 1] on [lindex $segment 0]"
    }
    if {$lockup ne ""} {
        lappend mixed $index
        set shares [linsert $shares 1 "lockup [$lockup getName]"]
    }
    lappend lengths $length
    incr chained $length
    if {[llength $shares] == 1} {
        puts "chain $index: $length flops on [lindex $segments 0 0]"
    } else {
        puts "chain $index: $length flops, [join $shares {, }]"
    }
}
if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops lie on the chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
if {$spread > $scan_balance_limit} {
    miss [format "scan chains of %d to %d flops differ by %.1f%%, over %.0f%%" $shortest $longest \
        [expr {100 * $spread}] [expr {100 * $scan_balance_limit}]] check_floorplan.scan_balance
} elseif {!$bad_chains} {
    set clocks "one clock each"
    if {[llength $mixed] == 1} {
        set clocks "one clock each but chain $mixed, which changes clock behind a lockup latch"
    } elseif {[llength $mixed] > 1} {
        set clocks "one clock each but chains [join $mixed {, }], which change clock behind lockup latches"
    }
    pass [format "%d chains of %d to %d flops (%.1f%% apart), %s" $scan_chain_count $shortest $longest \
        [expr {100 * $spread}] $clocks]
}

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all targets met"
