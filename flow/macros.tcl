source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

open_stage floorplan
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]

# pin edges of each SRAM port, read from the LEF
proc pin_edge {mterm width height} {
    set box [$mterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [list $y S] [list [expr {$height - $y}] N] [list $x W] [list [expr {$width - $x}] E]]
    return [lindex [lsort -real -index 0 $distances] 0 1]
}

foreach port {0 1} {
    set counts [dict create N 0 S 0 E 0 W 0]
    set name_pattern [format {^[a-z]+%d(\[|$)} $port]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || ![regexp $name_pattern [$mterm getName]]} {
            continue
        }
        dict incr counts [pin_edge $mterm $macro_width $macro_height]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set port_edges($port) [list [lindex $ranked 0] [lindex $ranked 2]]
    puts "macros: port $port pins by edge $counts, main edge [lindex $ranked 0], side edge [lindex $ranked 2]"
}

# edge after orientation
proc oriented_edge {edge orient} {
    set flip_y [dict create N S S N E E W W]
    set flip_x [dict create N N S S E W W E]
    switch $orient {
        R0 { return $edge }
        MX { return [dict get $flip_y $edge] }
        MY { return [dict get $flip_x $edge] }
        R180 { return [dict get $flip_x [dict get $flip_y $edge]] }
    }
}

# the orientation that turns port 0's main edge toward its channel and its side edge as asked
proc orientation_for {main side} {
    foreach orient {R0 MX MY R180} {
        if {[oriented_edge [lindex $::port_edges(0) 0] $orient] eq $main
            && [oriented_edge [lindex $::port_edges(0) 1] $orient] eq $side} {
            return $orient
        }
    }
    fail "no orientation puts port 0 on edges $main and $side"
}

# y on the row grid, moved only away from the channel that it bounds (direction 1 up,
# -1 down), preferring a top edge just above a routing cell boundary for pin access
proc macro_y {target direction} {
    set base [expr {ceil($target / $::row_height - 1e-6) * $::row_height}]
    if {$direction < 0} {
        set base [expr {floor($target / $::row_height + 1e-6) * $::row_height}]
    }
    for {set step 0} {$step <= 2} {incr step} {
        set y [expr {$base + $direction * $step * $::row_height}]
        set offset [expr {fmod($::core_y + $y + $::macro_height, $::gcell_pitch)}]
        if {$offset >= [lindex $::macro_top_offset 0] && $offset <= [lindex $::macro_top_offset 1]} {
            return $y
        }
    }
    return $base
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set layout [macro_arrangement [um [$core dx]] [um [$core dy]] $macro_width $macro_height]
lassign [dict get $layout columns] column0 column1 column2 column3

# column gaps
# Every wire across a bank row must use the two gaps beside the template banks,
# while the gap between the west columns carries only the line buffers' side
# pins. That gap is kept narrow, and the west column stands flush with the core
# edge, where its halo leaves no row anyway, so that the bank gaps take the rest.
set column0 0.0
set spare_width [expr {[um [$core dx]] - $macro_edge_margin - 4 * $macro_width}]
set bank_column_gap [expr {($spare_width - $west_column_gap) / 2.0}]
set column1 [expr {$column0 + $macro_width + $west_column_gap}]
set column2 [expr {$column1 + $macro_width + $bank_column_gap}]
set column3 [expr {$column2 + $macro_width + $bank_column_gap}]
puts [format "macros: column gaps %.2f um in the west, %.2f um beside the banks" \
    $west_column_gap $bank_column_gap]

# The middle channel holds lanes 4 to 7 of all four banks, about 100,000 um2 of
# cells, with the banks' port-0 registers along its edges. At 120 um it cannot
# take them at the placement density, and the half-scale lanes spill below the
# south banks, so that every bank's port-0 word crosses that bank row. At 170 um
# the first global route overflowed 1,230 tracks, most of them in the gap
# between the south banks, and at 210 um 778; at 230 um it had none, and at
# 250 um the south-east region grew so crowded that the normalizer missed
# setup by 1.5 ns (run r12). The south-east region gives up the height.
set middle_channel 230.0

# rows from the core's edges inward, so that no channel falls under its width
set west_bottom [macro_y $west_bottom_margin 1]
set west_middle [macro_y [expr {$west_bottom + $macro_height + [dict get $layout west_low]}] 1]
set west_top [macro_y [expr {[um [$core dy]] - $macro_edge_margin - $macro_height}] -1]
set east_north [macro_y [expr {[um [$core dy]] - $north_channel - $macro_height}] -1]
set east_south [macro_y [expr {$east_north - $middle_channel - $macro_height}] -1]
set channels [list \
    "lower west" [expr {$west_middle - $west_bottom - $macro_height}] $west_channel_min \
    "upper west" [expr {$west_top - $west_middle - $macro_height}] $west_channel_min \
    "north east" [expr {[um [$core dy]] - $east_north - $macro_height}] $north_channel \
    "middle east" [expr {$east_north - $east_south - $macro_height}] $middle_channel]
foreach {name width least} $channels {
    puts [format "macros: %s channel %.2f um" $name $width]
    if {$width < $least} {
        fail [format "the %s channel is %.2f um, under %.0f um" $name $width $least]
    }
}

# arrangement: pattern, column, row, edge that port 0 faces, edge for its side pins
# line buffers: full scale around the upper west channel, half scale on the lower one,
# side pins into the gap between the two west columns
# template banks: every port 0 on the middle east channel
set arrangement [list \
    *u_lbf0.u_macro $column0 $west_top    S E \
    *u_lbf1.u_macro $column1 $west_top    S W \
    *u_lbf2.u_macro $column0 $west_middle N E \
    *u_lbf3.u_macro $column1 $west_middle N W \
    *u_lbh0.u_macro $column0 $west_bottom N E \
    *u_lbh1.u_macro $column1 $west_bottom N W \
    *u_tb0.u_sram.u_macro $column2 $east_north S W \
    *u_tb1.u_sram.u_macro $column3 $east_north S W \
    *u_tb2.u_sram.u_macro $column3 $east_south N W \
    *u_tb3.u_sram.u_macro $column2 $east_south N W]

set halo [to_dbu $macro_halo]
foreach {pattern x y main side} $arrangement {
    set inst [find_macro $pattern]
    set orient [orientation_for $main $side]
    set x [expr {$core_x + [snap $x $site_width]}]
    set y [expr {$core_y + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macros: %-45s %-4s at %.2f %.2f, port 0 faces %s" [$inst getName] $orient $x $y $main]
}

# legality: inside the core, on the grids, apart by the least gap
set macros [macro_instances]
set grid [to_dbu $manufacturing_grid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [to_dbu $site_width] || ([$box yMin] - [$core yMin]) % [to_dbu $row_height]} {
        fail "macro [$inst getName] is off the placement grid"
    }
}
set least_gap 1e9
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        set least_gap [expr {min($least_gap, $gap)}]
        if {$gap < $macro_gap_min} {
            fail [format "macros [$first getName] and [$second getName] stand %.2f um apart" $gap]
        }
    }
}
puts [format "macros: least gap between macros %.2f um" $least_gap]

# rows end at the halos, and pieces too narrow for a tap or too low for a
# cell with its buffer go
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance \
    -row_min_height $tap_distance

# The rows under the lower west macros are for the pixel clock's root beside
# its pin. Past the root's corner they take no cells, whose wires would cross
# the macros above them.
set strip_top [[[find_macro *u_lbh0.u_macro] getBBox] yMin]
set strip_end [expr {[[[find_macro *u_lbh1.u_macro] getBBox] xMax] + $halo}]
set strip_start [expr {[$core xMin] + [to_dbu $root_corner_width]}]
set site_dbu [to_dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_top || [$box xMax] <= $strip_start || [$box xMin] >= $strip_end} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] x0 x1 y
    odb::dbRow_destroy $row
    # the piece east of the strip starts on the row's own site grid
    set east [expr {$x0 + int(ceil(double(max(0, $strip_end - $x0)) / $site_dbu)) * $site_dbu}]
    foreach {start end suffix} [list $x0 [expr {min($x1, $strip_start)}] a $east $x1 b] {
        set sites [expr {($end - $start) / $site_dbu}]
        if {$sites * $site_dbu >= [to_dbu $tap_distance]} {
            odb::dbRow_create $block ${name}_$suffix $site $start $y $orient HORIZONTAL $sites $site_dbu
        }
    }
}

save_stage macros
