# A net built as a tree by region, for the pixel reset and the scan enable.
# The caller gives the sinks (disconnected), the source net, the root's place,
# the names (tree_title, tree_prefix, tree_sinks, tree_source, tree_root_at),
# the masters, fanouts and spans of each level, and tree_dont_touch.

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
    fail "$tree_title: [llength $west_rows] west and [llength $east_rows] east macro rows"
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
foreach iterm $tree_sinks {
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
proc tree_groups {items limit span} {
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
    return [concat [tree_groups [lrange $sorted 0 $cut-1] $limit $span] \
        [tree_groups [lrange $sorted $cut end] $limit $span]]
}

proc tree_centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a place outside every macro's halo, moved to the nearest edge of one that holds it
set tree_keepouts {}
set halo [to_dbu $macro_halo]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    lappend tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc tree_clear {x y} {
    foreach box $::tree_keepouts {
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
set tree_cells {}
set tree_nets [list $tree_source]
proc tree_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    set master [$inst getMaster]
    set core [$::block getCoreArea]
    lassign [tree_clear $x $y] x y
    set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    return $inst
}

# a child joined to a driver's net, through repeaters at even steps where it
# is far, first across and then up or down
set tree_repeaters 0
proc tree_join {child driver} {
    lassign [$driver getLocation] from_x from_y
    lassign [$child getLocation] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set steps [expr {int(ceil([um $distance] / $::tree_trunk_step))}]
    set net [[$driver findITerm X] getNet]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$distance * $step / $steps}]
        set across [expr {min($along, abs($x - $from_x))}]
        set repeater_x [expr {$from_x + ($x >= $from_x ? $across : -$across)}]
        set repeater_y [expr {$from_y + ($y >= $from_y ? 1 : -1) * ($along - $across)}]
        set repeater [tree_buffer $::tree_trunk_master ${::tree_prefix}_repeater_$::tree_repeaters $repeater_x $repeater_y]
        incr ::tree_repeaters
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
    }
    [$child findITerm A] connect $net
}

proc tree_place {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y $inst]
}

proc tree_fanouts {insts} {
    set fanouts [lmap inst $insts {expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}}]
    return "[tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"
}

# leaves and region buffers, region by region
set leaf_index 0
set region_buffers {}
dict for {region items} $regions {
    set leaves {}
    foreach group [tree_groups $items $tree_leaf_fanout $tree_leaf_span] {
        lassign [tree_centre $group] x y
        set leaf [tree_buffer $tree_leaf_master ${tree_prefix}_leaf_$leaf_index $x $y]
        incr leaf_index
        foreach item $group {
            [lindex $item 2] connect [[$leaf findITerm X] getNet]
        }
        lappend leaves [tree_place $leaf]
    }
    set buffers {}
    foreach group [tree_groups $leaves $tree_region_fanout $tree_region_span] {
        lassign [tree_centre $group] x y
        set buffer [tree_buffer $tree_region_master ${tree_prefix}_${region}_[llength $buffers] $x $y]
        foreach item $group {
            tree_join [lindex $item 2] $buffer
        }
        lappend buffers $buffer
    }
    lappend region_buffers {*}$buffers
    puts [format "%s: region %-10s %5d pins, %3d leaves of %s pins, %2d region buffers of %s leaves" \
        $tree_title $region [llength $items] [llength $leaves] [tree_fanouts [lmap item $leaves {lindex $item 2}]] \
        [llength $buffers] [tree_fanouts $buffers]]
}

# trunk levels over the region buffers, up to one node
# A group that its span would leave at one member is taken whole, so that
# every level halves the nodes at least.
set nodes [lmap inst $region_buffers {tree_place $inst}]
set level 0
while {[llength $nodes] > 1} {
    set groups [tree_groups $nodes $tree_trunk_fanout $tree_trunk_span]
    if {[llength $groups] > ([llength $nodes] + 1) / 2} {
        set groups [tree_groups $nodes $tree_trunk_fanout 1e9]
    }
    set next {}
    foreach group $groups {
        lassign [tree_centre $group] x y
        set node [tree_buffer $tree_region_master ${tree_prefix}_trunk_${level}_[llength $next] $x $y]
        foreach item $group {
            tree_join [lindex $item 2] $node
        }
        lappend next [tree_place $node]
    }
    puts "$tree_title: trunk level $level, [llength $next] buffers of [tree_fanouts [lmap item $next {lindex $item 2}]] nodes"
    set nodes $next
    incr level
}

# root beside its source
lassign $tree_root_at root_x root_y
set root [tree_buffer $tree_root_master ${tree_prefix}_root $root_x $root_y]
[$root findITerm A] connect $tree_source
tree_join [lindex $nodes 0 2] $root
puts "$tree_title: [llength $tree_cells] buffers ($tree_repeaters repeaters), [llength $tree_nets] nets"

# the repairs leave the tree as built, where the caller asks for it
if {$tree_dont_touch} {
    set_dont_touch [concat [lmap cell $tree_cells {get_cells [$cell getName]}] \
        [lmap net $tree_nets {get_nets [$net getName]}]]
}
