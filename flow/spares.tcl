source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# Spare islands on the routed and repaired layout: their cells take free
# sites, their flops join the clock tree's leaves and the scan chains, and
# only the nets that they change are routed again. Every other cell keeps its
# place, so the layout's timing stays as the rounds left it.
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] islands.tcl]
if {$spare_islands ne "routed"} {
    fail "spare islands are made in $spare_islands, not on the routed layout"
}
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
set input_db [file join $build_dir routed tmu.odb]
set output_dir [file join $build_dir spares]
foreach {variable name} {SPARES_INPUT_DB input_db SPARES_OUTPUT_DIR output_dir} {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}
read_db $input_db
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo [to_dbu $macro_halo]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set reports [file join $build_dir reports]
file mkdir $reports $output_dir
remove_fillers
global_route -start_incremental

# cells and connections before the islands
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Cells by row: the fixed and held ones (taps, the clock tree, port buffers,
# ties with a site on each side) an island keeps clear of, the others move
# aside for it.
set row_fixed [dict create]
set row_movable [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set pad [expr {[$master getName] eq $tie_master ? [to_dbu $site_width] : 0}]
    set span [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
    if {[$inst isFixed] || [$inst isDoNotTouch] || $pad > 0} {
        dict lappend row_fixed $y $span
    } else {
        dict lappend row_movable $y $span
    }
}
source [file join [file dirname [info script]] island_choice.tcl]

# scan chains as placement stitched them
set chains {}
set channel [open [file join $build_dir scan_chains.txt] r]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> index port edge length scan_in scan_out]} {
        lappend chains [list chain $index $port $edge $scan_in $scan_out]
        set section [list $port $edge]
    } elseif {[regexp {^lockup (\S+) (\S+)$} $line -> name port]} {
        lappend chains [list lockup $name $port]
    } elseif {[regexp {^segment (\S+) (\S+) (\d+)$} $line -> port edge length]} {
        lappend chains [list segment $port $edge]
        set section [list $port $edge]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend chains [list flop $name {*}$section]
    } elseif {![regexp {^(#.*)?$} $line]} {
        fail "unparsed line in [file join $build_dir scan_chains.txt]: $line"
    }
}
close $channel

# A spare flop hangs on a leaf of the clock that most rising-edge registers
# within the island's reach use, and goes into the scan chain just ahead of
# that leaf's register nearest to it. Neither changes a clock cell.
set gate_pattern sky130_fd_sc_hd__sdlclkp_*
# A leaf takes a spare flop only while its load with the flop, pins and wire
# from its driver as the tree estimates them, stays within what its size
# drives under the clock-pin slew limit (clock_slew_loads). Where no leaf
# has room, the flop joins the one least over in proportion, as slew goes
# with load over size. Spare flops on a
# clkbuf_2 leaf of five, 166 um from a sdlclkp_2 copy of one register, and on
# a sdlclkp_4 copy of seven registers as far away took those leaves to 153 to
# 185 ps at tt (run r17).
set wire_capacitance [expr {[lindex $::fitted_clock_rc 1] * 1.1}]
set leaf_sizes {clkbuf_16 {buffer 16} clkbuf_8 {buffer 8} clkbuf_4 {buffer 4} clkbuf_2 {buffer 2}
    sdlclkp_4 {gate 4} sdlclkp_2 {gate 2}}
set leaf_references {buffer 16 gate 4}
set spare_leaf_master sky130_fd_sc_hd__clkbuf_4
set leaf_room_margin 0.25
# the output net of the pixel clock's tap nearest a place
proc nearest_tap {x y} {
    set nearest ""
    foreach inst [$::block getInsts] {
        if {![string match pix_clk_node_1_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        fail "no tap of the pixel clock"
    }
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "tap [$nearest getName] drives nothing"
}
proc input_of {inst} {
    foreach name {CLK A} {
        if {[$inst findITerm $name] ne "NULL"} {
            return [$inst findITerm $name]
        }
    }
    fail "[$inst getName] has no clock input"
}
proc leaf_room {net x y flop_pin} {
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            lassign [$inst getLocation] pin_x pin_y
        }
        if {[$iterm isOutputSignal]} {
            set driver [[$inst getMaster] getName]
            lappend points [list $pin_x $pin_y 0.0]
        } else {
            set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
            if {$port eq ""} {
                fail "no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lappend points [list $pin_x $pin_y [get_property $port capacitance]]
        }
    }
    regsub {^sky130_fd_sc_hd__} $driver {} driver
    if {![dict exists $::leaf_sizes $driver]} {
        return -1
    }
    lassign [dict get $::leaf_sizes $driver] family size
    set limit [expr {[dict get $::clock_slew_loads $family] * $size / double([dict get $::leaf_references $family])}]
    lappend points [list $x $y $flop_pin]
    lassign [lindex $points 0] x0 y0
    set x1 $x0
    set y1 $y0
    set capacitance 0.0
    foreach point $points {
        lassign $point px py pin
        set x0 [expr {min($x0, $px)}]
        set x1 [expr {max($x1, $px)}]
        set y0 [expr {min($y0, $py)}]
        set y1 [expr {max($y1, $py)}]
        set capacitance [expr {$capacitance + $pin}]
    }
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    set length [expr {max($width + $height, sqrt([llength $points] * $width * $height) + ($width + $height) / 2.0)}]
    return [expr {1.0 - ($capacitance + $::wire_capacitance * $length) / $limit}]
}
proc leaf_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set chain_flops {}
foreach entry $chains {
    if {[lindex $entry 0] ne "flop"} {
        continue
    }
    lassign $entry -> name port edge
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "scan flop $name of the chain list is not in the database"
    }
    if {$edge ne "rise"} {
        continue
    }
    set driver [leaf_driver $inst]
    if {$driver eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend chain_flops [list $x $y $port $inst [string match $gate_pattern [[$driver getMaster] getName]]]
}
# The leaf that a spare flop joins is, of the ungated leaves of its clock
# that have no spare flop yet, the one with a pin nearest the flop, so that it
# adds the least wire. Where none has a pin within 60 um, as along the lanes
# of the north channel, which run on their banks' gated clocks, a gated leaf
# may serve too, so that the flop is clocked as its region is. Chosen among
# the leaves of nearby registers instead, one took a flop 330 um from its
# driver (444 ps of slew at tt), and the leaf of the nearest register took
# three flops onto one leaf along a line buffer's edge (0.53 ns at ss).
set ungated_reach 60.0
set used_leaves [dict create]
proc leaf_reach {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
# the registers of every ungated leaf, by leaf net
set leaf_registers [dict create]
foreach entry $chain_flops {
    lassign $entry x y port inst gated
    dict lappend leaf_registers [[[$inst findITerm CLK] getNet] getName] [list $port $inst $gated]
}
proc with_net_free {net script} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    uplevel 1 $script
    $net setDoNotTouch $kept
}
set inserted [dict create]
foreach flop $spare_flops {
    lassign [$flop getLocation] spot_x spot_y
    set flop_pin [get_property [lindex [get_lib_pins */[[$flop getMaster] getName]/CLK] 0] capacitance]
    set votes [dict create]
    foreach entry $chain_flops {
        lassign $entry x y port
        if {abs($x - $spot_x) + abs($y - $spot_y) <= $cover} {
            dict incr votes $port
        }
    }
    set port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set nearest ""
    set best ""
    set roomiest ""
    foreach gated_ok {0 1} {
        dict for {name members} $leaf_registers {
            if {[dict exists $used_leaves $name] || ($port ne "" && [lindex $members 0 0] ne $port)
                || ([lindex $members 0 2] && !$gated_ok)} {
                continue
            }
            set leaf_net [[[lindex $members 0 1] findITerm CLK] getNet]
            set reach [leaf_reach $leaf_net $spot_x $spot_y]
            if {$best ne "" && $reach >= $best} {
                continue
            }
            set room [leaf_room $leaf_net $spot_x $spot_y $flop_pin]
            if {$room >= 0} {
                set best $reach
                set leaf_name $name
            } elseif {$roomiest eq "" || $room > $most_room} {
                set roomiest $name
                set most_room $room
            }
        }
        if {$best ne "" && $best <= [to_dbu $ungated_reach]} {
            break
        }
    }
    # With no leaf in room, the flop joins the leaf least over where that is
    # within the estimate's own margin. Further over, as for an island with no
    # register within 150 um, it gets a leaf of its own beside it, on the
    # nearest tap of its clock, and goes into that leaf's chain.
    set own_leaf ""
    if {$best eq "" && $roomiest ne "" && $most_room >= -$leaf_room_margin} {
        set best 0
        set leaf_name $roomiest
        puts [format "spares: %s joins %s, %.0f%% over its load at the slew limit" [$flop getName] $roomiest [expr {-100.0 * $most_room}]]
    } elseif {$best eq "" && $roomiest ne ""} {
        set best 0
        set leaf_name $roomiest
        set leaf_driver [leaf_driver [lindex [dict get $leaf_registers $roomiest] 0 1]]
        set tap [[input_of $leaf_driver] getNet]
        if {[string match pix_clk_* [$tap getName]]} {
            set tap [nearest_tap $spot_x $spot_y]
        }
        set own_leaf [odb::dbInst_create $block [$db findMaster $spare_leaf_master] "spare_clock_leaf_[$flop getName]"]
        set own_net [odb::dbNet_create $block "spare_clock_leaf_net_[$flop getName]"]
        $own_net setSigType CLOCK
        with_net_free $tap {
            [input_of $own_leaf] connect $tap
        }
        [$own_leaf findITerm X] connect $own_net
        $own_leaf setLocation $spot_x $spot_y
        $own_leaf setPlacementStatus PLACED
        puts [format "spares: %s on a leaf of its own from %s (the nearest leaves %.0f%% over their load at the slew limit)" \
            [$flop getName] [$tap getName] [expr {-100.0 * $most_room}]]
    }
    if {$best ne ""} {
        foreach member [dict get $leaf_registers $leaf_name] {
            set inst [lindex $member 1]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} {
        fail "no free leaf near spare flop [$flop getName]"
    }
    dict set used_leaves [[[$nearest findITerm CLK] getNet] getName] 1
    set leaf [[$nearest findITerm CLK] getNet]
    if {$own_leaf ne ""} {
        [$flop findITerm CLK] connect $own_net
        $own_leaf setDoNotTouch 1
        $own_net setDoNotTouch 1
    } else {
        with_net_free $leaf {
            [$flop findITerm CLK] connect $leaf
        }
    }
    set scan_net [[$nearest findITerm SCD] getNet]
    set link [odb::dbNet_create $block "spare_scan_link_[$flop getName]"]
    with_net_free $scan_net {
        [$flop findITerm SCD] connect $scan_net
    }
    [$nearest findITerm SCD] disconnect
    [$nearest findITerm SCD] connect $link
    [$flop findITerm Q] connect $link
    dict lappend inserted [$nearest getName] [$flop getName]
    $flop setDoNotTouch 1
}

# the chain list with the spare flops in place: each goes ahead of the flop
# it was put in front of, and the chain and segment lengths grow with them
set channel [open [file join $build_dir scan_chains.txt] r]
set original [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set added [dict create]
set header ""
set chain_header ""
foreach line $original {
    if {[regexp {^(chain|segment) } $line]} {
        set header $line
        set chain_header [expr {[string match chain* $line] ? $line : $chain_header}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [dict exists $inserted $name]} {
        set count [llength [dict get $inserted $name]]
        dict incr added $header $count
        if {$header ne $chain_header} {
            dict incr added $chain_header $count
        }
    }
}
set channel [open [file join $build_dir scan_chains_spares.txt] w]
puts $channel "# scan chains written by flow/place.tcl, with the spare flops that flow/spares.tcl put in"
foreach line $original {
    if {[regexp {^#} $line]} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (.*)$} $line -> index port edge length rest] && [dict exists $added $line]} {
        set line "chain $index $port $edge [expr {$length + [dict get $added $line]}] $rest"
    } elseif {[regexp {^segment (\S+) (\S+) (\d+)$} $line -> port edge length] && [dict exists $added $line]} {
        set line "segment $port $edge [expr {$length + [dict get $added $line]}]"
    } elseif {[regexp {^  (\S+)$} $line -> name] && [dict exists $inserted $name]} {
        foreach spare [dict get $inserted $name] {
            puts $channel "  $spare"
        }
    }
    puts $channel $line
}
close $channel

# The logic under the islands moves aside, with the cells within 60 um of
# them free to make room, and as far as it can no further than 20 um. Every
# other cell is locked while they are placed. With only the cells under the
# islands free, one went 211 um and took a path to -1.8 ns, and with those
# within 20 um free, 136 cells went more than 20 um (run r14).
set room [to_dbu 60]
set locked {}
set unlocked 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    set under 0
    foreach box $island_boxes {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 + $room && $x + [[$inst getMaster] getWidth] > $x1 - $room && $y >= $y1 - $room && $y < $y2 + $room} {
            set under 1
            break
        }
    }
    if {$under} {
        incr unlocked
    } else {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {20 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "spares: $moved of $unlocked cells around the islands moved aside"

# wires of every net whose pins changed or whose cells moved, routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {!$redo && [dict exists $before_cells $cell] && [lindex [dict get $before_cells $cell] 1] ne [[$iterm getInst] getLocation]} {
            set redo 1
        }
    }
    if {$redo} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "spares: [llength $rerouted] nets routed again"
global_route -end_incremental
connect_supplies
set drc_file [file join $reports spares_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [route_antennas $drc_file $reports]
set round 0
while {$violations > 0 && $round < 2} {
    incr round
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "spares: $violations routing violations after extra round $round"
}
# A last antenna can be left by the three rounds of the routed layout's own
# cure, so two more rounds may follow. The held nets are freed for them: in
# run r14 the one net left was a clock node net, which the tree holds.
set round 0
while {$round < 2 && [check_antennas -report_file [file join $reports spares_antenna_extra.rpt]] > 0} {
    incr round
    set freed {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed $net
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    foreach net $freed {
        $net setDoNotTouch 1
    }
    connect_supplies
    detailed_route -output_drc $drc_file -verbose 1
    puts "spares: [count_violations $drc_file] routing violations after extra antenna round $round"
}
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]

# fill, and the supplies of every cell
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [file join $reports spares_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file [file join $reports spares_antenna.rpt]]

# the layout with its islands, ahead of the timing rounds, with the cells and
# nets that the islands left as they were, which the rounds hold
write_db [file join $output_dir tmu.odb]
write_def [file join $output_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $output_dir tmu.v]
# the cells that moved aside are not held, so that the rounds may size them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
        dict unset before_cells $name
    }
}
write_held_list [file join $output_dir held.txt] $before_cells $before_nets
puts "spares: $violations routing violations left, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports spares_antenna.rpt]"
}
