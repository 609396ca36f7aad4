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
# routing). Every register and SRAM clock pin sits at the same depth: a root
# beside the pin, trunk repeaters to the hub, inverting node levels that split
# the drivers below them by halves of their bounding boxes, and leaf drivers,
# which are clkbuf_16 for free registers and copies of the clock gate for
# gated ones. A clkinv_16 drives a long wire in about 60% of the time of a
# clkbuf_16. Groups are cut by their load on the wire values fitted to
# extraction, and within a level each driver is sized by its own load, so
# that every driver of the level has about the same delay and slew.
set clock_port pix_clk
set buffer_master sky130_fd_sc_hd__clkbuf_16
set gate_pattern sky130_fd_sc_hd__sdlclkp_*
# loads in pF: a clkbuf_16 reaches 150 ps of slew at tt near 0.10 pF and a
# sdlclkp_4 near 0.035 pF, less the slope of the wire behind them; a
# clkinv_16 reaches the design's 0.5 ns slew at ss near 0.5 pF
set leaf_load_limit 0.080
set gate_load_limit 0.035
set node_load_limit 0.450
set wire_capacitance [expr {[lindex $::fitted_clock_rc 1] * 1.1}]
set trunk_spacing 1100.0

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

# the smallest size whose delay at this load stays within the target
proc sized_master {family load target} {
    lassign [dict get $::families $family] intercept slope reference members
    set chosen [lindex $members 0]
    foreach {name size} $members {
        if {[predicted_delay $family $size $load] > $target} {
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

# leaves: groups of free sinks under a buffer, groups of each gate's sinks
# under a copy of the gate, all sized to one delay
set free_groups [split_groups $free_sinks $leaf_load_limit]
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
set kinds [concat [lrepeat [llength $free_groups] buffer] [lrepeat [llength $gate_groups] gate]]
set loads [concat [lmap group $free_groups {lindex [group_load $group] 0}] \
    [lmap entry $gate_groups {lindex [group_load [lindex $entry 1]] 0}]]
set leaf_target [level_target $kinds $loads]
set leaf_cells [drive_groups $free_groups \
    [lmap group $free_groups {sized_master buffer [lindex [group_load $group] 0] $leaf_target}] pix_clk_leaf]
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
puts [format "cts: %d leaf drivers, %d buffers and %d gates with their copies, each about %.3f ns at ss" \
    [llength $leaf_cells] [llength $free_groups] [llength $gate_groups] $leaf_target]

# inverting node levels up to a single node, the hub
set levels {}
set points [input_points $leaf_cells]
set level 0
while {[llength $points] > 1} {
    incr level
    set groups [split_groups $points $node_load_limit 2]
    set loads [lmap group $groups {lindex [group_load $group] 0}]
    set target [level_target [lrepeat [llength $groups] inverter] $loads]
    set cells [drive_groups $groups [lmap load $loads {sized_master inverter $load $target}] "pix_clk_node_$level"]
    lappend levels $cells
    puts [format "cts: node level %d of %d drivers, each about %.3f ns at ss" $level [llength $cells] $target]
    set points [input_points $cells]
}
set hub_input [lindex $points 0 3]
set hub [$hub_input getInst]

# trunk: root beside the pin, repeaters along the path to the hub
# The root's wire climbs the west edge into the lower west channel, where the
# first repeater stands; the trunk runs east along that channel to the gap
# beside the template banks and along the gap to the hub. The gap below the
# channel is the die's most crowded spot and takes no trunk.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set lower_west [[find_macro *u_lbh0.u_macro] getBBox]
set row_above [[find_macro *u_lbf2.u_macro] getBBox]
set strip_y [expr {([lindex $core_box 1] + [um [$lower_west yMin]] - $macro_halo) / 2}]
set channel_y [um [expr {([$lower_west yMax] + [$row_above yMin]) / 2}]]
set start_x [expr {[lindex $core_box 0] + 2 * $site_width}]
lassign [$hub getLocation] hub_x hub_y
set hub_x [um $hub_x]
set hub_y [um $hub_y]
set lower_east [[find_macro *u_lbh1.u_macro] getBBox]
set bank_south [[find_macro *u_tb3.u_sram.u_macro] getBBox]
set gap_x [um [expr {([$lower_east xMax] + [$bank_south xMin]) / 2}]]
set corners [list [list $start_x $channel_y] [list $gap_x $channel_y] [list $gap_x $hub_y] [list $hub_x $hub_y]]
set path_length 0.0
set previous [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    set path_length [expr {$path_length + abs([lindex $corner 0] - [lindex $previous 0]) \
        + abs([lindex $corner 1] - [lindex $previous 1])}]
    set previous $corner
}
set steps [expr {max(1, int(ceil($path_length / $trunk_spacing)))}]
set trunk_points [list [list $pin_x $strip_y]]
for {set step 0} {$step < $steps} {incr step} {
    set distance [expr {$path_length * $step / $steps}]
    set previous [lindex $corners 0]
    foreach corner [lrange $corners 1 end] {
        set leg [expr {abs([lindex $corner 0] - [lindex $previous 0]) + abs([lindex $corner 1] - [lindex $previous 1])}]
        if {$distance <= $leg + 1e-6} {
            set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
            lappend trunk_points [list [expr {[lindex $previous 0] + $share * ([lindex $corner 0] - [lindex $previous 0])}] \
                [expr {[lindex $previous 1] + $share * ([lindex $corner 1] - [lindex $previous 1])}]]
            break
        }
        set distance [expr {$distance - $leg}]
        set previous $corner
    }
}
set path_length [expr {$path_length + $channel_y - $strip_y}]
# an even count of inverters from pin to leaf: the root is a buffer where the
# node levels and repeaters alone would invert
set inverters [expr {[llength $levels] + [llength $trunk_points]}]
set trunk_cells {}
set trunk_nets [list $clock_net]
set input_net $clock_net
set index 0
foreach point $trunk_points {
    set name [expr {$index == 0 ? "pix_clk_root" : "pix_clk_trunk_$index"}]
    set master [expr {$index > 0 || $inverters % 2 == 0 ? "sky130_fd_sc_hd__clkinv_16" : $buffer_master}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    [$buffer findITerm A] connect $input_net
    set input_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm [output_pin $buffer]] connect $input_net
    place_driver $buffer {*}$point
    lappend trunk_cells $buffer
    lappend trunk_nets $input_net
    incr index
}
$hub_input connect $input_net
puts [format "cts: trunk of %d buffers over %.0f um to the hub at %.1f %.1f, %d levels from pin to register" \
    [llength $trunk_cells] $path_length $hub_x $hub_y [expr {[llength $trunk_cells] + [llength $levels] + 1}]]
connect_supplies

# drivers held where they were put; legalizing moves them to the nearest site
detailed_placement
set clock_cells [concat $trunk_cells {*}$levels $leaf_cells]
set clock_nets $trunk_nets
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

# clock routing rules: double width and spacing on the trunk and the top node
# levels, which carry the long wires, and on the fabric tree above its leaves.
# The nets into the registers keep the default rule, as they are many and short.
create_ndr -name clock_double -width *2 -spacing *2
# Only the node levels whose groups span more than a channel's width take it.
set ruled_levels 3
set ruled_nets $trunk_nets
foreach cells [lrange [lreverse $levels] 0 [expr {$ruled_levels - 1}]] {
    foreach cell $cells {
        lappend ruled_nets [[$cell findITerm [output_pin $cell]] getNet]
    }
}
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
        level_arrivals trunk $::trunk_cells $corner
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

set delay_gap 0.28
foreach {name cells master} [list node [lindex $levels 0] sky130_fd_sc_hd__clkbuf_4 \
    leaf $leaf_cells sky130_fd_sc_hd__clkbuf_2] {
    foreach round {1 2} {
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
repair_design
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
