source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# slow and fast corners; the SRAMs have one view for both
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $build_dir place.odb]
read_constraints
set_layers
set_dont_use $dont_use_cells
# a tie cell beside some cells breaks the nitride poly cut spacing (npc.2): keep a site free
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir [file join $build_dir reports]

# pixel-clock distribution
# The tree is built here rather than by the tree builder, which balanced every
# branch to the deepest and gave 16 levels of buffers (7.25 ns at ss after
# routing). From the pin, express spines of repeaters follow the channels to
# each channel's entry, and ribs along the channels carry the clock to
# drivers that each serve a stretch of taps. Below the taps come the leaf
# drivers, clkbuf_16 for free registers and copies of the clock gate for
# gated ones. A clkinv_16 drives a long wire in about 60% of the time of a
# clkbuf_16. Groups are cut by their load on the wire values fitted to
# extraction, and within a level each driver is sized by its own load, so
# that every driver of the level has about the same delay and slew.
set clock_port pix_clk
set buffer_master sky130_fd_sc_hd__clkbuf_16
set gate_pattern sky130_fd_sc_hd__sdlclkp_*
# loads in pF: a clkbuf_16 reaches 150 ps of slew at tt near 0.10 pF and a
# sdlclkp_4 near 0.035 pF, less the slope of the wire behind them. A
# clkinv_16 reaches the design's 0.5 ns slew at ss near 0.5 pF, and taps are
# held to 0.3 pF, where one takes about 0.34 ns in place of 0.45.
set leaf_load_limit 0.080
set gate_load_limit 0.035
set node_load_limit 0.300
set wire_capacitance [expr {[lindex $::fitted_clock_rc 1] * 1.1}]

# sizes of each kind with their delay at ss against load, fitted to the
# Liberty tables at 0.22 ns input slew for the largest size: intercept in ns,
# slope in ns/pF for that size, which scales with the inverse of the size.
# Only the clock cells are used: the plain inverters and buffers drive more
# than their size says. The weakest leaves are left out, as their delay
# strays most from the fit.
set families {
    inverter {0.13 0.70 16 {clkinv_16 16 clkinv_8 8 clkinv_4 4 clkinv_2 2 clkinv_1 1}}
    buffer {0.28 1.09 16 {clkbuf_16 16 clkbuf_8 8 clkbuf_4 4 clkbuf_2 2}}
    gate {0.35 3.29 4 {sdlclkp_4 4 sdlclkp_2 2}}
}

proc predicted_delay {family size load} {
    lassign [dict get $::families $family] intercept slope reference
    return [expr {$intercept + $slope * $reference / double($size) * $load}]
}

# Load at which a size reaches the clock-pin slew limit at tt, scaled from
# the largest size's (clock_slew_loads): on the layout of run r17 leaves sized
# by delay alone (a clkbuf_2 125 um from its one register, clkbuf_2 and
# clkbuf_4 over five registers) read up to 185 ps. Taps drive only leaf
# drivers, held to the design's 0.5 ns.
proc slew_load {family size} {
    if {![dict exists $::clock_slew_loads $family]} {
        return 1e9
    }
    set reference [lindex [dict get $::families $family] 2]
    return [expr {[dict get $::clock_slew_loads $family] * $size / double($reference)}]
}

# the smallest size whose delay at this load stays within the target and
# whose slew stays within the limit
proc sized_master {family load target} {
    lassign [dict get $::families $family] intercept slope reference members
    set chosen [lindex $members 0]
    foreach {name size} $members {
        if {[predicted_delay $family $size $load] > $target || $load > [slew_load $family $size]} {
            break
        }
        set chosen $name
    }
    return sky130_fd_sc_hd__$chosen
}

# the level's target: the delay of its heaviest group at the largest size
proc level_target {families loads} {
    set target 0.0
    foreach family $families load $loads {
        set size [lindex [dict get $::families $family] 3 1]
        set target [expr {max($target, [predicted_delay $family $size $load])}]
    }
    return $target
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set keep_outs {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + 2.0}]
    lappend keep_outs [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
        [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# nearest spot with rows: out of every macro and its halo, and off the strips
# under 14 um along the core edge (12 um from the keep-out), where rows have no taps
proc legal_spot {x y} {
    lassign $::core_box cx0 cy0 cx1 cy1
    set edge 12.0
    set candidates [list [list $x $y]]
    foreach box $::keep_outs {
        if {![inside $x $y $box]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set candidates [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]]
        break
    }
    set best ""
    set best_distance 1e18
    foreach point $candidates {
        lassign $point px py
        set px [expr {min(max($px, $cx0 + 2.0), $cx1 - 12.0)}]
        set py [expr {min(max($py, $cy0 + 2.0), $cy1 - 3.0)}]
        set blocked 0
        foreach box $::keep_outs {
            lassign $box x0 y0 x1 y1
            if {[inside $px $py $box]} {
                set blocked 1
            }
            if {$px > $x0 && $px < $x1 && (($py < $y0 && $y0 - $cy0 < $edge) || ($py > $y1 && $cy1 - $y1 < $edge))} {
                set blocked 1
            }
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {!$blocked && $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail [format "no legal spot for a clock driver near %.1f %.1f" $x $y]
    }
    return $best
}

# load of a group of points {x y capacitance iterm}: its pins and a Steiner
# length from its bounding box and count; also the box's centre and size
proc group_load {points} {
    lassign [lindex $points 0] x0 y0
    set x1 $x0
    set y1 $y0
    set capacitance 0.0
    foreach point $points {
        lassign $point x y pin
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
        set capacitance [expr {$capacitance + $pin}]
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set length [expr {max($width + $height, sqrt([llength $points] * $width * $height) + ($width + $height) / 2.0)}]
    return [list [expr {$capacitance + $::wire_capacitance * $length}] \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $width $height]
}

# halves along the longer side until each group's load is within the limit;
# no half has fewer than minimum members, so that every level narrows and no
# branch runs through a level alone, where it would come early
proc split_groups {points limit {minimum 1}} {
    lassign [group_load $points] load x y width height
    if {[llength $points] < 2 * $minimum || $load <= $limit} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $minimum] \
        [split_groups [lrange $sorted $half end] $limit $minimum]]
}

set pin_capacitance [dict create]
proc pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_capacitance $key]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} {
            fail "no Liberty pin $key"
        }
        dict set ::pin_capacitance $key [get_property $port capacitance]
    }
    return [dict get $::pin_capacitance $key]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [um $x] [um $y] [pin_capacitance $iterm] $iterm]
}

proc place_driver {inst x y} {
    lassign [legal_spot $x $y] x y
    $inst setLocation [to_dbu [snap $x $::site_width]] [to_dbu [snap $y $::row_height]]
    $inst setPlacementStatus PLACED
}

# a driver for each group, of the master given for it, at the centre of its box
proc drive_groups {groups masters prefix} {
    set cells {}
    set index 0
    foreach group $groups master $masters {
        lassign [group_load $group] load x y
        set cell [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_$index"]
        set net [odb::dbNet_create $::block "${prefix}_net_$index"]
        [$cell findITerm [output_pin $cell]] connect $net
        foreach point $group {
            set iterm [lindex $point 3]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        place_driver $cell $x $y
        lappend cells $cell
        incr index
    }
    return $cells
}

proc output_pin {cell} {
    foreach name {GCLK X Y} {
        if {[$cell findITerm $name] ne "NULL"} {
            return $name
        }
    }
}

proc input_pin {cell} {
    foreach name {CLK A} {
        if {[$cell findITerm $name] ne "NULL"} {
            return [$cell findITerm $name]
        }
    }
}

proc input_points {cells} {
    return [lmap cell $cells {pin_point [input_pin $cell]}]
}

# sinks by class: free registers and SRAM pins, and each gate's registers
set clock_net [[$block findBTerm $clock_port] getNet]
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_sinks [pin_point $iterm]
    }
}
puts "cts: $clock_port has [llength $free_sinks] free sinks and [llength $gates] clock gates"

# The ECO revision's new column flops join the leaves beside the window load
# select, where the row queues take its rows. Free sinks in the queues' box
# are grouped to a load that leaves room for them, and their leaves are sized
# as if that room were taken.
set reserve_sinks {}
set other_sinks $free_sinks
if {$eco_leaf_reserve > 0} {
    set queue_box ""
    foreach inst [$block getInsts] {
        if {![regexp {^u_front\.u_window_streams\.g_full\\?\[\d\\?\]\.u_queue\.} [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {$queue_box eq ""} {
            set queue_box [list $x $y $x $y]
        }
        lassign $queue_box x0 y0 x1 y1
        set queue_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    if {$queue_box eq ""} {
        fail "no row queue register of the window streams"
    }
    lassign $queue_box x0 y0 x1 y1
    set queue_box [list [expr {$x0 - 10.0}] [expr {$y0 - 10.0}] [expr {$x1 + 10.0}] [expr {$y1 + 10.0}]]
    set reserve_sinks {}
    set other_sinks {}
    foreach point $free_sinks {
        if {[inside [lindex $point 0] [lindex $point 1] $queue_box]} {
            lappend reserve_sinks $point
        } else {
            lappend other_sinks $point
        }
    }
    puts [format "cts: %d free sinks in the row queues' box %.1f %.1f %.1f %.1f keep %.3f pF a leaf for the ECO" \
        [llength $reserve_sinks] {*}$queue_box $eco_leaf_reserve]
}

# leaves: groups of free sinks under a buffer, groups of each gate's sinks
# under a copy of the gate, all sized to one delay
set reserve_groups {}
if {[llength $reserve_sinks] > 0} {
    set reserve_groups [split_groups $reserve_sinks [expr {$leaf_load_limit - $eco_leaf_reserve}]]
}
set free_groups [concat [split_groups $other_sinks $leaf_load_limit] $reserve_groups]
set reserve_first [expr {[llength $free_groups] - [llength $reserve_groups]}]
set gate_groups {}
foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [pin_point $iterm]
        }
    }
    foreach group [split_groups $sinks $gate_load_limit] {
        lappend gate_groups [list $gate $group]
    }
}
set free_loads {}
set index 0
foreach group $free_groups {
    set load [lindex [group_load $group] 0]
    if {$index >= $reserve_first} {
        set load [expr {$load + $eco_leaf_reserve}]
    }
    lappend free_loads $load
    incr index
}
set kinds [concat [lrepeat [llength $free_groups] buffer] [lrepeat [llength $gate_groups] gate]]
set loads [concat $free_loads [lmap entry $gate_groups {lindex [group_load [lindex $entry 1]] 0}]]
set leaf_target [level_target $kinds $loads]
set leaf_cells [drive_groups $free_groups [lmap load $free_loads {sized_master buffer $load $leaf_target}] pix_clk_leaf]
set reserve_leaves [dict create]
foreach cell [lrange $leaf_cells $reserve_first end] {
    dict set reserve_leaves [$cell getName] 1
}
set copies [dict create]
foreach entry $gate_groups {
    lassign $entry gate group
    lassign [group_load $group] load x y
    set master [$db findMaster [sized_master gate $load $leaf_target]]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {![dict exists $copies [$gate getName]]} {
        # the gate itself takes its first group
        dict set copies [$gate getName] 0
        set cell $gate
        set net $gated_net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
            }
        }
        [$cell findITerm CLK] disconnect
        $cell swapMaster $master
    } else {
        dict incr copies [$gate getName]
        set copy [dict get $copies [$gate getName]]
        set cell [odb::dbInst_create $block $master "[$gate getName]_copy_$copy"]
        set net [odb::dbNet_create $block "[$gated_net getName]_copy_$copy"]
        foreach pin {GATE SCE} {
            [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$cell findITerm GCLK] connect $net
    }
    foreach point $group {
        [lindex $point 3] connect $net
    }
    place_driver $cell $x $y
    lappend leaf_cells $cell
}
# A leaf whose group lies inside a macro's outline (an SRAM clock pin on the
# far edge) stands at the macro's edge, so it is sized again for the wire from
# where it stands.
set resized_leaves 0
foreach cell $leaf_cells {
    set output [[$cell findITerm [output_pin $cell]] getNet]
    lassign [$cell getLocation] x y
    set points [list [list [um $x] [um $y] 0.0 ""]]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_point $iterm]
        }
    }
    set family [expr {[string match $gate_pattern [[$cell getMaster] getName]] ? "gate" : "buffer"}]
    set room [expr {[dict exists $reserve_leaves [$cell getName]] ? $eco_leaf_reserve : 0.0}]
    set master [sized_master $family [expr {[lindex [group_load [lrange $points 1 end]] 0] + $room}] $leaf_target]
    set placed [sized_master $family [expr {[lindex [group_load $points] 0] + $room}] $leaf_target]
    if {$placed ne $master && $placed ne [[$cell getMaster] getName]} {
        $cell swapMaster [$db findMaster $placed]
        incr resized_leaves
    }
}
puts "cts: $resized_leaves leaf drivers sized again for the wire from their place"
if {$eco_leaf_reserve > 0} {
    set channel [open [file join $build_dir reports eco_reserve_leaves.txt] w]
    puts $channel "# leaves with [format %.3f $eco_leaf_reserve] pF of room for the ECO revision's flops, written by flow/cts.tcl"
    foreach name [lsort -dictionary [dict keys $reserve_leaves]] {
        puts $channel $name
    }
    close $channel
}
puts [format "cts: %d leaf drivers, %d buffers and %d gates with their copies, each about %.3f ns at ss" \
    [llength $leaf_cells] [llength $free_groups] [llength $gate_groups] $leaf_target]

# taps: inverters over groups of leaf drivers
set local_levels 1
set levels {}
set points [input_points $leaf_cells]
for {set level 1} {$level <= $local_levels} {incr level} {
    set groups [split_groups $points $node_load_limit 2]
    set loads [lmap group $groups {lindex [group_load $group] 0}]
    set target [level_target [lrepeat [llength $groups] inverter] $loads]
    set cells [drive_groups $groups [lmap load $loads {sized_master inverter $load $target}] "pix_clk_node_$level"]
    lappend levels $cells
    puts [format "cts: node level %d of %d drivers, each about %.3f ns at ss" $level [llength $cells] $target]
    set points [input_points $cells]
}
set taps [lindex $levels end]

# channels, from the macros
# Binary node levels from a hub (runs r09 and r10) both spanned distance and
# fanned out by two at every level, at about 0.45 ns each. Spines that follow
# the channels give the farthest registers the fewest levels.
proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_um [find_macro *u_lbh0.u_macro]] lbh0_x0 lbh0_y0 lbh0_x1 lbh0_y1
lassign [box_um [find_macro *u_lbh1.u_macro]] lbh1_x0 lbh1_y0 lbh1_x1 lbh1_y1
lassign [box_um [find_macro *u_lbf2.u_macro]] lbf2_x0 lbf2_y0 lbf2_x1 lbf2_y1
lassign [box_um [find_macro *u_lbf0.u_macro]] lbf0_x0 lbf0_y0 lbf0_x1 lbf0_y1
lassign [box_um [find_macro *u_tb3.u_sram.u_macro]] tb3_x0 tb3_y0 tb3_x1 tb3_y1
lassign [box_um [find_macro *u_tb0.u_sram.u_macro]] tb0_x0 tb0_y0 tb0_x1 tb0_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set strip_y [expr {($core_y0 + $lbh0_y0 - $macro_halo) / 2}]
set west_gap_x [expr {($lbh0_x1 + $lbh1_x0) / 2}]
set half_gap_x [expr {($lbh1_x1 + $tb3_x0) / 2}]
set lower_west_y [expr {($lbh0_y1 + $lbf2_y0) / 2}]
set upper_west_y [expr {($lbf2_y1 + $lbf0_y0) / 2}]
set south_east_y [expr {($core_y0 + $tb3_y0) / 2}]
set middle_y [expr {($tb3_y1 + $tb0_y0) / 2}]
set north_y [expr {($tb0_y1 + $core_y1) / 2}]
set west_end [expr {$core_x0 + 20.0}]
set east_end [expr {$core_x1 - 20.0}]

# Express spines run from the pin along the strip under the lower west
# macros, up the gap between the west columns to both west channels, and up
# the gap between the halves to the south-east region and the middle and
# north channels, and carry no taps. At each channel's entry, feeders run
# along the channel (a rib) to rib drivers, each of which drives the taps of
# its own stretch, so that a crowded channel is served in parallel rather
# than by a chain of repeaters.
set spine_points [dict create \
    root [list $pin_x $strip_y] \
    west_foot [list $west_gap_x $strip_y] \
    lower_west [list $west_gap_x $lower_west_y] \
    upper_west [list $west_gap_x $upper_west_y] \
    half_foot [list $half_gap_x $strip_y] \
    south_east [list $half_gap_x $south_east_y] \
    middle [list $half_gap_x $middle_y] \
    north [list $half_gap_x $north_y]]
# far branches first: a later branch at a junction starts with a repeater
set spine_edges {
    root west_foot
    west_foot half_foot
    half_foot south_east
    south_east middle
    middle north
    west_foot lower_west
    lower_west upper_west
}
set ribs [list \
    lower_west_w lower_west [list $west_end $lower_west_y] \
    lower_west_e lower_west [list [expr {$half_gap_x - 30.0}] $lower_west_y] \
    upper_west_w upper_west [list $west_end $upper_west_y] \
    upper_west_e upper_west [list [expr {$half_gap_x - 30.0}] $upper_west_y] \
    south_east_e south_east [list $east_end $south_east_y] \
    middle_e middle [list $east_end $middle_y] \
    north_e north [list $east_end $north_y]]

proc edge_length {from to} {
    lassign [dict get $::spine_points $from] x0 y0
    lassign [dict get $::spine_points $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
proc new_driver {master name x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_driver $cell $x $y
    return $cell
}
proc connect_loads {driver iterms} {
    set net [odb::dbNet_create $::block "[$driver getName]_net"]
    [$driver findITerm [output_pin $driver]] connect $net
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return $net
}
set repeater_master sky130_fd_sc_hd__clkinv_16
set repeater_input [get_property [lindex [get_lib_pins */$repeater_master/A] 0] capacitance]
set rib_limit 0.30
set feeder_limit 0.35

# each tap joins the nearest rib
set rib_taps [dict create]
foreach {rib entry end} $ribs {
    dict set rib_taps $rib {}
}
foreach cell $taps {
    lassign [pin_point [input_pin $cell]] x y capacitance iterm
    set best ""
    foreach {rib entry end} $ribs {
        lassign [dict get $spine_points $entry] x0 y0
        lassign $end x1 y1
        set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
        set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
        set stub [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $stub < [lindex $best 0]} {
            set best [list $stub $rib [expr {abs($px - $x0) + abs($py - $y0)}]]
        }
    }
    lassign $best stub rib offset
    dict lappend rib_taps $rib [list $offset [expr {$capacitance + $wire_capacitance * $stub}] $iterm $cell]
}

# rib drivers over stretches of taps, feeders from the entry to the drivers
set rib_drivers {}
set rib_groups [dict create]
set rib_nets {}
set ribbed_nets {}
foreach {rib entry end} $ribs {
    set members [lsort -real -index 0 [dict get $rib_taps $rib]]
    if {[llength $members] == 0} {
        continue
    }
    lassign [dict get $spine_points $entry] x0 y0
    lassign $end x1 y1
    set rib_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stretches {}
    set stretch {}
    foreach member $members {
        set trial [concat $stretch [list $member]]
        set span [expr {[lindex $trial end 0] - [lindex $trial 0 0]}]
        set load [expr {$wire_capacitance * $span}]
        foreach entry_member $trial {
            set load [expr {$load + [lindex $entry_member 1]}]
        }
        if {[llength $stretch] > 0 && $load > $rib_limit} {
            lappend stretches $stretch
            set stretch [list $member]
        } else {
            set stretch $trial
        }
    }
    lappend stretches $stretch
    set drivers {}
    foreach stretch $stretches {
        set middle_offset [expr {([lindex $stretch 0 0] + [lindex $stretch end 0]) / 2.0}]
        set share [expr {$rib_length > 0 ? $middle_offset / $rib_length : 0.0}]
        set driver [new_driver $repeater_master "pix_clk_rib_[llength $rib_drivers]" \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        lappend rib_nets [connect_loads $driver [lmap member $stretch {lindex $member 2}]]
        lappend rib_drivers $driver
        lappend drivers [list $middle_offset $driver]
    }
    set group {}
    set groups {}
    foreach driver $drivers {
        set trial [concat $group [list $driver]]
        set load [expr {$wire_capacitance * [lindex $trial end 0] + $repeater_input * [llength $trial]}]
        if {[llength $group] > 0 && $load > $feeder_limit} {
            lappend groups $group
            set group [list $driver]
        } else {
            set group $trial
        }
    }
    lappend groups $group
    dict set rib_groups $rib [list $entry $x0 $y0 $groups]
    puts [format "cts: rib %s, %d taps, %d rib drivers, %d feeder groups, %.0f um" $rib [llength $members] \
        [llength $stretches] [llength $groups] $rib_length]
}

# Every path from the pin has an even count of inverters. A rib takes its
# drivers straight from the express spine (two inverting levels to the
# register), through feeders (three) or through a head and feeders (four),
# whichever has the right parity at the depth of its entry, the straight
# way only where one feeder would do. The depths follow from the loads, so
# the spine is planned again until the choices hold.
proc feeder_load {group} {
    return [expr {$::wire_capacitance * [lindex $group end 0] + $::repeater_input * [llength $group]}]
}
# A feeder stands on its rib within reach of its group's last driver, and the
# rib up to it is wire of the net that feeds it. From the entry, the last
# feeder of the south-east rib drove 1.7 mm and read 0.537 ns of slew at ss
# (run r12).
set feeder_reach 1000.0
proc feeder_offset {group} {
    return [expr {max(0.0, [lindex $group end 0] - $::feeder_reach)}]
}
proc rib_loads {rib mode} {
    lassign [dict get $::rib_groups $rib] entry x0 y0 groups
    switch $mode {
        direct { return [list [list $rib:direct [feeder_load [lindex $groups 0]]]] }
        feeder {
            set loads {}
            set index 0
            foreach group $groups {
                lappend loads [list $rib:feeder:$index \
                    [expr {$::repeater_input + $::wire_capacitance * [feeder_offset $group]}]]
                incr index
            }
            return $loads
        }
        head { return [list [list $rib:head $::repeater_input]] }
    }
}

# repeaters along the express spines, walked from the pin: a segment ends
# where its wire and loads reach the limit or the length, at the next spot
# free of the macros and their halos
set segment_limit 0.35
set segment_length 1000.0
set walk_step 10.0
proc free_spot {x y} {
    foreach box $::keep_outs {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}
proc new_segment {driver depth} {
    set id [llength $::plan_segments]
    lappend ::plan_segments [dict create driver $driver depth $depth load 0.0 wire 0.0 sinks {}]
    return $id
}
proc segment_add {id key value} {
    set segment [lindex $::plan_segments $id]
    if {$key eq "sinks"} {
        dict lappend segment sinks $value
    } else {
        dict set segment $key [expr {[dict get $segment $key] + $value}]
    }
    lset ::plan_segments $id $segment
}
proc segment_get {id key} {
    return [dict get [lindex $::plan_segments $id] $key]
}
proc add_repeater {segment x y} {
    set index [llength $::plan_repeaters]
    lappend ::plan_repeaters [list $x $y]
    segment_add $segment load $::repeater_input
    segment_add $segment sinks repeater:$index
    return [new_segment repeater:$index [expr {[segment_get $segment depth] + 1}]]
}
proc walk_edge {from to segment} {
    lassign [dict get $::spine_points $from] x0 y0
    lassign [dict get $::spine_points $to] x1 y1
    set length [edge_length $from $to]
    set offset 0.0
    while {$offset < $length - 1e-6} {
        set step [expr {min($::walk_step, $length - $offset)}]
        set offset [expr {$offset + $step}]
        segment_add $segment load [expr {$::wire_capacitance * $step}]
        segment_add $segment wire $step
        set share [expr {$offset / $length}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        if {$offset < $length - 1e-6 && [free_spot $x $y] && \
            ([segment_get $segment load] + $::repeater_input >= $::segment_limit || [segment_get $segment wire] >= $::segment_length)} {
            set segment [add_repeater $segment $x $y]
        }
    }
    foreach {rib entry end} $::ribs {
        if {$entry eq $to && [dict exists $::rib_groups $rib]} {
            foreach load [rib_loads $rib [dict get $::rib_modes $rib]] {
                lassign $load key capacitance
                segment_add $segment load $capacitance
                segment_add $segment sinks $key
            }
            dict set ::rib_depths $rib [segment_get $segment depth]
            dict set ::rib_segments $rib $segment
        }
    }
    return $segment
}
proc walk {vertex segment} {
    set first 1
    foreach {from to} $::spine_edges {
        if {$from ne $vertex} {
            continue
        }
        set branch $segment
        if {!$first} {
            set branch [add_repeater $segment {*}[dict get $::spine_points $vertex]]
        }
        set first 0
        walk $to [walk_edge $from $to $branch]
    }
}
proc plan_spines {} {
    set ::plan_segments {}
    set ::plan_repeaters {}
    set ::rib_depths [dict create]
    set ::rib_segments [dict create]
    walk root [new_segment root 0]
}

set rib_modes [dict create]
dict for {rib entry} $rib_groups {
    dict set rib_modes $rib feeder
}
for {set pass 1} {$pass <= 4} {incr pass} {
    plan_spines
    set changed 0
    dict for {rib depth} $rib_depths {
        set groups [lindex [dict get $rib_groups $rib] 3]
        # straight only where the spine's segment keeps within its limit
        set others [segment_get [dict get $rib_segments $rib] load]
        foreach load [rib_loads $rib [dict get $rib_modes $rib]] {
            set others [expr {$others - [lindex $load 1]}]
        }
        set straight [expr {[llength $groups] == 1 && [feeder_load [lindex $groups 0]] <= $feeder_limit \
            && $others + [feeder_load [lindex $groups 0]] <= $segment_limit + 0.05}]
        if {(1 + $depth) % 2 == 0} {
            set mode [expr {$straight ? "direct" : "head"}]
        } else {
            set mode feeder
        }
        if {$mode ne [dict get $rib_modes $rib]} {
            dict set rib_modes $rib $mode
            set changed 1
        }
    }
    puts "cts: spine plan $pass: [llength $plan_repeaters] repeaters, ribs $rib_modes"
    if {!$changed} {
        break
    }
}
if {$changed} {
    fail "the spine plan did not settle: $rib_modes"
}

# cells of the plan
set root [new_driver $repeater_master pix_clk_root $pin_x $strip_y]
[$root findITerm A] connect $clock_net
set repeaters {}
foreach point $plan_repeaters {
    lappend repeaters [new_driver $repeater_master "pix_clk_spine_[llength $repeaters]" {*}$point]
}
set feeders {}
set heads {}
set sink_pins [dict create]
dict for {rib entry} $rib_groups {
    lassign [dict get $rib_groups $rib] entry x0 y0 groups
    set mode [dict get $rib_modes $rib]
    if {$mode eq "direct"} {
        dict set sink_pins $rib:direct [lmap driver [lindex $groups 0] {[lindex $driver 1] findITerm A}]
        continue
    }
    set end [lindex $ribs [expr {[lsearch -exact $ribs $rib] + 2}]]
    set rib_length [expr {abs([lindex $end 0] - $x0) + abs([lindex $end 1] - $y0)}]
    set feeder_pins {}
    set index 0
    foreach group $groups {
        set share [expr {$rib_length > 0 ? [feeder_offset $group] / $rib_length : 0.0}]
        set feeder [new_driver $repeater_master "pix_clk_feeder_[llength $feeders]" \
            [expr {$x0 + $share * ([lindex $end 0] - $x0)}] [expr {$y0 + $share * ([lindex $end 1] - $y0)}]]
        lappend ribbed_nets [connect_loads $feeder [lmap driver $group {[lindex $driver 1] findITerm A}]]
        lappend feeders [list $feeder $rib]
        dict set sink_pins $rib:feeder:$index [list [$feeder findITerm A]]
        lappend feeder_pins [$feeder findITerm A]
        incr index
    }
    if {$mode eq "head"} {
        set head [new_driver $repeater_master "pix_clk_head_[llength $heads]" $x0 $y0]
        lappend ribbed_nets [connect_loads $head $feeder_pins]
        lappend heads $head
        dict set sink_pins $rib:head [list [$head findITerm A]]
    }
}
set spine_nets [list $clock_net]
set index 0
foreach segment $plan_segments {
    set driver [dict get $segment driver]
    set cell [expr {$driver eq "root" ? $root : [lindex $repeaters [lindex [split $driver :] 1]]}]
    set pins {}
    foreach sink [dict get $segment sinks] {
        if {[string match repeater:* $sink]} {
            lappend pins [[lindex $repeaters [lindex [split $sink :] 1]] findITerm A]
        } else {
            lappend pins {*}[dict get $sink_pins $sink]
        }
    }
    lappend spine_nets [connect_loads $cell $pins]
    puts [format "cts: segment %d %s depth %d, %.0f um, %.3f pF, %d loads" $index [$cell getName] \
        [dict get $segment depth] [dict get $segment wire] [dict get $segment load] [llength $pins]]
    incr index
}
set spine_nets [concat $spine_nets $ribbed_nets]
set ruled_nets $spine_nets
set spine_nets [concat $spine_nets $rib_nets]
set spine_cells [concat [list $root] $repeaters $heads [lmap entry $feeders {lindex $entry 0}] $rib_drivers]
puts [format "cts: spines of %d repeaters, %d heads, %d feeders, %d rib drivers" \
    [llength $repeaters] [llength $heads] [llength $feeders] [llength $rib_drivers]]
connect_supplies

# drivers held where they were put; legalizing moves them to the nearest site
detailed_placement
set clock_cells [concat $spine_cells {*}$levels $leaf_cells]
set clock_nets $spine_nets
foreach cell [concat {*}$levels $leaf_cells] {
    lappend clock_nets [[$cell findITerm [output_pin $cell]] getNet]
}
foreach cell $clock_cells {
    $cell setPlacementStatus FIRM
}
foreach net $clock_nets {
    $net setSigType CLOCK
}
set_dont_touch [concat [lmap cell $clock_cells {get_cells [$cell getName]}] \
    [lmap net $clock_nets {get_nets [$net getName]}]]

# the fabric clock, with 638 registers, keeps the tree builder
set leaf_cluster_size 40
set leaf_cluster_diameter 100
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter \
    -max_skew 0.30 -apply_ndr none -clk_nets [[[$block findBTerm fab_clk] getNet] getName]
set_propagated_clock [all_clocks]

# clock routing rules: double width and spacing on the spines and feeders,
# which carry the long wires, and on the fabric tree above its leaves. The
# nets from the rib drivers down keep the default rule, as they are many and
# short.
create_ndr -name clock_double -width *2 -spacing *2
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $clock_nets $net] >= 0} {
        continue
    }
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
        }
    }
    if {$inner && $loads > 0} {
        lappend ruled_nets $net
    }
}
foreach net $ruled_nets {
    assign_ndr -ndr clock_double -net [$net getName]
}
puts "cts: [llength $ruled_nets] clock nets on the double-width rule"
estimate_parasitics -placement
report_clock_skew

# timing with the tree: the constraints again, now against the measured arrivals
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# arrival of the pixel clock's rising edge at a driver's output, at ss
proc arrival {cell {corner slow}} {
    set pin [get_pins "[get_full_name [get_cells [$cell getName]]]/[output_pin $cell]"]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    # an inverting level's output falls on the clock's rising edge
    if {![regexp {\(pix_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        fail "no arrival at [$cell getName] at $corner"
    }
    return [expr {[string is double -strict $rise_late] ? $rise_late : $fall_late}]
}

# delay of each level of the pixel tree: arrival at the drivers' outputs
proc level_arrivals {name cells corner} {
    set times [lmap cell $cells {arrival $cell $corner}]
    puts [format "cts: %-7s %-8s %5d drivers, arrival %.3f to %.3f ns" $corner $name [llength $cells] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_levels {} {
    foreach corner {slow fast} {
        level_arrivals spine [concat [list $::root] $::repeaters $::heads] $corner
        level_arrivals feeder [lmap entry $::feeders {lindex $entry 0}] $corner
        level_arrivals rib $::rib_drivers $corner
        set level 0
        foreach cells [lreverse $::levels] {
            incr level
            level_arrivals "node$level" $cells $corner
        }
        level_arrivals leaf $::leaf_cells $corner
    }
}
report_levels

# balance: a driver whose leaves come early against the latest leaf takes a
# buffer at its input, first on the lowest node level, whose spread is most
# of the tree's, then on the leaves. One clock buffer stage is the finest
# step there is, so only gaps of about its delay are closed, in two rounds on
# each level; the step is a clkbuf_4 before a node's clkinv_16 and a clkbuf_2
# before a leaf, about 0.3 ns each at ss.
set delay_cells {}
set leaf_names [dict create]
foreach cell $leaf_cells {
    dict set leaf_names [$cell getName] 1
}
unset_dont_touch [concat [lmap cell $clock_cells {get_cells [$cell getName]}] \
    [lmap net $clock_nets {get_nets [$net getName]}]]

# arrival at the latest leaf output below a driver, through delay buffers
proc latest_leaf {cell} {
    if {[dict exists $::leaf_names [$cell getName]]} {
        return [arrival $cell]
    }
    set latest 0.0
    foreach iterm [[[$cell findITerm [output_pin $cell]] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set latest [expr {max($latest, [latest_leaf [$iterm getInst]])}]
        }
    }
    return $latest
}

# the ribs before balancing: feeder and latest leaf at ss
foreach entry $feeders {
    lassign $entry feeder rib
    puts [format "cts: rib %-13s feeder %-20s %s arrival %.3f ns, latest leaf %.3f ns" $rib [$feeder getName] \
        [[$feeder getMaster] getName] [arrival $feeder] [latest_leaf $feeder]]
}

proc insert_delay {cell master} {
    set input [input_pin $cell]
    set parent [$input getNet]
    set name "pix_clk_delay_[llength $::delay_cells]"
    set delay [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $input disconnect
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    $input connect $net
    $net setSigType CLOCK
    $delay setLocation {*}[$cell getLocation]
    $delay setPlacementStatus PLACED
    lappend ::delay_cells $delay
    lappend ::clock_cells $delay
    lappend ::clock_nets $net
}

# A step is about 0.35 ns at ss, so only gaps of 0.3 ns or more take one, and
# the taps near the pin, about 1 ns early, take up to six rounds.
set delay_gap 0.30
foreach {name cells master rounds} [list node [lindex $levels 0] sky130_fd_sc_hd__clkbuf_8 6 \
    leaf $leaf_cells sky130_fd_sc_hd__clkbuf_2 2] {
    for {set round 1} {$round <= $rounds} {incr round} {
        set times [lmap cell $cells {latest_leaf $cell}]
        set latest [tcl::mathfunc::max {*}$times]
        set added 0
        foreach cell $cells time $times {
            if {$time < $latest - $delay_gap} {
                insert_delay $cell $master
                incr added
            }
        }
        estimate_parasitics -placement
        puts "cts: $name round $round, $added delay buffers at early drivers"
    }
}
set_dont_touch [concat [lmap cell $clock_cells {get_cells [$cell getName]}] \
    [lmap net $clock_nets {get_nets [$net getName]}]]
report_levels

# repair at both corners
# Hold is repaired to a margin, because the estimated wires read hold better
# than extraction does and a few hundredths left nothing at sign-off.
set hold_margin 0.10
repair_limits
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $build_dir reports cts_check.rpt]
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
}
report_clock_skew
report_design_area
save_stage cts
