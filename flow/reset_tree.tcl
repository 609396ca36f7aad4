# pixel reset tree
# The released pixel reset leaves the bypass mux behind the reset synchronizer
# for every pixel register with an asynchronous reset or set. Left to the
# repairs, it became a chain of some 25 buffers in series. Here the buffers that
# global placement put on it are taken out, and the net is built again as a
# tree: leaf buffers at clusters of registers, region buffers for the channels
# that the macros leave, and repeaters from a root at the mux to each region
# buffer. Every cell and net of the tree is dont_touch, so that the later
# repairs keep it as built.

set reset_sync_pattern {u_pix_reset.stage2_q*}
set reset_root_master sky130_fd_sc_hd__buf_16
set reset_trunk_master sky130_fd_sc_hd__buf_12
set reset_region_master sky130_fd_sc_hd__buf_16
set reset_leaf_master sky130_fd_sc_hd__buf_8
set reset_leaf_fanout 32
set reset_leaf_span 250.0
set reset_region_fanout 12
set reset_region_span 600.0
set reset_trunk_fanout 3
set reset_trunk_span 600.0
set reset_trunk_step 300.0

# released net, from the synchronizer's second stage through the mux
set reset_sync {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [$inst getName]]} {
        lappend reset_sync $inst
    }
}
if {[llength $reset_sync] != 1} {
    fail "reset tree: [llength $reset_sync] cells match $reset_sync_pattern"
}
set reset_mux {}
foreach iterm [[[[lindex $reset_sync 0] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_mux [$iterm getInst]
    }
}
if {[llength $reset_mux] != 1} {
    fail "reset tree: [llength $reset_mux] muxes behind [[lindex $reset_sync 0] getName]"
}
set reset_mux [lindex $reset_mux 0]
set released [[$reset_mux findITerm X] getNet]

# registers behind the buffers already on the net
proc reset_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend ::reset_old_buffers $inst
            lappend sinks {*}[reset_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend sinks $iterm
        } else {
            fail "reset tree: [$inst getName]/[[$iterm getMTerm] getName] on the released reset is no reset pin"
        }
    }
    return $sinks
}
set reset_old_buffers {}
set sinks [reset_sinks $released]
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $reset_old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "reset tree: [llength $sinks] reset pins on [$released getName] behind [$reset_mux getName],\
 [llength $reset_old_buffers] buffers taken out"

# regions from the macro rows
# West of the column gap every register goes to the nearer of the channels
# between the macro rows. East of it, the rows split the die into the north,
# middle and south channels, and below the south channel lies the south-east region.
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_rows {}
set east_rows {}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set row [list [$box yMin] [$box yMax]]
    if {([$box xMin] + [$box xMax]) / 2 < $core_middle} {
        if {$row ni $west_rows} {
            lappend west_rows $row
        }
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        if {$row ni $east_rows} {
            lappend east_rows $row
        }
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set west_rows [lsort -integer -index 0 $west_rows]
set east_rows [lsort -integer -index 0 $east_rows]
if {[llength $west_rows] < 2 || [llength $east_rows] != 2} {
    fail "reset tree: [llength $west_rows] west and [llength $east_rows] east macro rows"
}
set column_gap [expr {($west_edge + $east_edge) / 2}]
set west_channels {}
for {set k 1} {$k < [llength $west_rows]} {incr k} {
    lappend west_channels [expr {([lindex $west_rows $k-1 1] + [lindex $west_rows $k 0]) / 2}]
}
lassign $east_rows south_row north_row
set north_line [expr {([lindex $north_row 0] + [lindex $north_row 1]) / 2}]
set middle_line [expr {([lindex $south_row 0] + [lindex $south_row 1]) / 2}]
set south_line [expr {[lindex $south_row 0] - [to_dbu $south_channel]}]

set regions [dict create]
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x < $column_gap} {
        set nearest 0
        for {set k 1} {$k < [llength $west_channels]} {incr k} {
            if {abs($y - [lindex $west_channels $k]) < abs($y - [lindex $west_channels $nearest])} {
                set nearest $k
            }
        }
        set region west_$nearest
    } elseif {$y >= $north_line} {
        set region north
    } elseif {$y >= $middle_line} {
        set region middle
    } elseif {$y >= $south_line} {
        set region south
    } else {
        set region south_east
    }
    dict lappend regions $region [list $x $y $iterm]
}

# groups of at most limit items within a span, cut across their longer side
proc reset_groups {items limit span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$count == 1 || ($parts == 1 && [um [expr {$width + $height}]] <= $span)} {
        return [list $items]
    }
    set parts [expr {max(2, $parts)}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    return [concat [reset_groups [lrange $sorted 0 $cut-1] $limit $span] \
        [reset_groups [lrange $sorted $cut end] $limit $span]]
}

proc reset_centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a place outside every macro's halo, moved to the nearest edge of one that holds it
set reset_keepouts {}
set halo [to_dbu $macro_halo]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    lappend reset_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc reset_clear {x y} {
    foreach box $::reset_keepouts {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
            continue
        }
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# a buffer centred on a place, driving a new net named after it; a net of the
# cell's own name would stop netlist readers that keep one namespace
set reset_cells {}
set reset_nets [list $released]
proc reset_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    set master [$inst getMaster]
    set core [$::block getCoreArea]
    lassign [reset_clear $x $y] x y
    set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::reset_cells $inst
    lappend ::reset_nets $net
    return $inst
}

# a child joined to a driver's net, through repeaters at even steps where it
# is far, first across and then up or down
set reset_repeaters 0
proc reset_join {child driver} {
    lassign [$driver getLocation] from_x from_y
    lassign [$child getLocation] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set steps [expr {int(ceil([um $distance] / $::reset_trunk_step))}]
    set net [[$driver findITerm X] getNet]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$distance * $step / $steps}]
        set across [expr {min($along, abs($x - $from_x))}]
        set repeater_x [expr {$from_x + ($x >= $from_x ? $across : -$across)}]
        set repeater_y [expr {$from_y + ($y >= $from_y ? 1 : -1) * ($along - $across)}]
        set repeater [reset_buffer $::reset_trunk_master pix_reset_repeater_$::reset_repeaters $repeater_x $repeater_y]
        incr ::reset_repeaters
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
    }
    [$child findITerm A] connect $net
}

proc reset_place {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y $inst]
}

proc reset_fanouts {insts} {
    set fanouts [lmap inst $insts {expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}}]
    return "[tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"
}

# leaves and region buffers, region by region
set leaf_index 0
set region_buffers {}
dict for {region items} $regions {
    set leaves {}
    foreach group [reset_groups $items $reset_leaf_fanout $reset_leaf_span] {
        lassign [reset_centre $group] x y
        set leaf [reset_buffer $reset_leaf_master pix_reset_leaf_$leaf_index $x $y]
        incr leaf_index
        foreach item $group {
            [lindex $item 2] connect [[$leaf findITerm X] getNet]
        }
        lappend leaves [reset_place $leaf]
    }
    set buffers {}
    foreach group [reset_groups $leaves $reset_region_fanout $reset_region_span] {
        lassign [reset_centre $group] x y
        set buffer [reset_buffer $reset_region_master pix_reset_${region}_[llength $buffers] $x $y]
        foreach item $group {
            reset_join [lindex $item 2] $buffer
        }
        lappend buffers $buffer
    }
    lappend region_buffers {*}$buffers
    puts [format "reset tree: region %-10s %5d pins, %3d leaves of %s pins, %2d region buffers of %s leaves" \
        $region [llength $items] [llength $leaves] [reset_fanouts [lmap item $leaves {lindex $item 2}]] \
        [llength $buffers] [reset_fanouts $buffers]]
}

# trunk levels over the region buffers, up to one node
# A group that its span would leave at one member is taken whole, so that
# every level halves the nodes at least.
set nodes [lmap inst $region_buffers {reset_place $inst}]
set level 0
while {[llength $nodes] > 1} {
    set groups [reset_groups $nodes $reset_trunk_fanout $reset_trunk_span]
    if {[llength $groups] > ([llength $nodes] + 1) / 2} {
        set groups [reset_groups $nodes $reset_trunk_fanout 1e9]
    }
    set next {}
    foreach group $groups {
        lassign [reset_centre $group] x y
        set node [reset_buffer $reset_region_master pix_reset_trunk_${level}_[llength $next] $x $y]
        foreach item $group {
            reset_join [lindex $item 2] $node
        }
        lappend next [reset_place $node]
    }
    puts "reset tree: trunk level $level, [llength $next] buffers of [reset_fanouts [lmap item $next {lindex $item 2}]] nodes"
    set nodes $next
    incr level
}

# root beside the mux
lassign [$reset_mux getLocation] root_x root_y
set root [reset_buffer $reset_root_master pix_reset_root $root_x $root_y]
[$root findITerm A] connect $released
reset_join [lindex $nodes 0 2] $root
puts "reset tree: [llength $reset_cells] buffers ($reset_repeaters repeaters), [llength $reset_nets] nets"

# the repairs leave the tree as built
set_dont_touch [concat [lmap cell $reset_cells {get_cells [$cell getName]}] \
    [lmap net $reset_nets {get_nets [$net getName]}]]
