# Islands cover the cells of the layout, each within the reach less the
# 20 um that an island's window spans from its centre. A cell that is out of
# reach of every box at the end gets an island at the cell
# nearest the mean of the uncovered cells around it. Islands keep out of the
# gaps that the nets across the south bank row pass through (runs r08 and
# r12). The stage that sources this sorts the cells by row first, into the
# fixed ones (row_fixed) that an island keeps clear of and the others
# (row_movable) that move aside for it.
set island_gaps [south_row_gaps]
set macro_boxes {}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set edge [lindex [lsort -real -index 0 [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] \
                [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] \
                [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]] 0]
            lassign $edge -> x y
        }
    }
    if {![in_boxes $x $y $island_gaps] && ![in_boxes $x $y $macro_boxes]} {
        lappend points [list $x $y]
    }
}
set cover [to_dbu [expr {$island_reach - 20.0}]]

# Where the settings ask for it, points every 40 um along the middle of each
# gap between side-by-side macros count as cells. Global placement keeps the
# gaps free, and the repairs and the legalizer fill them later: on the grade
# 21 cells in the gap between LBF1 and TB0 ended over 180 um from any spare
# flop.
if {$island_macro_gaps} {
    set step [to_dbu 40.0]
    foreach left [macro_instances] {
        set a [$left getBBox]
        set nearest ""
        foreach right [macro_instances] {
            set b [$right getBBox]
            if {[$b xMin] <= [$a xMax] || min([$a yMax], [$b yMax]) <= max([$a yMin], [$b yMin])} {
                continue
            }
            if {$nearest eq "" || [$b xMin] < [$nearest xMin]} {
                set nearest $b
            }
        }
        if {$nearest eq "" || [$nearest xMin] - [$a xMax] - 2 * $halo < [to_dbu $tap_distance]} {
            continue
        }
        set x [expr {([$a xMax] + [$nearest xMin]) / 2}]
        set low [expr {max([$a yMin], [$nearest yMin])}]
        set high [expr {min([$a yMax], [$nearest yMax])}]
        for {set y [expr {$low + $step / 2}]} {$y < $high} {incr y $step} {
            if {![in_boxes $x $y $island_gaps]} {
                lappend points [list $x $y]
            }
        }
    }
}

# Each island takes a box of whole rows near its spot and packs its cells
# into it. Placed in the free sites of the logic's rows instead, they
# scattered up to 100 um.
set box_height [expr {$island_rows * [to_dbu $row_height]}]
set box_width [expr {round($island_width / $site_width) * [to_dbu $site_width]}]
set island_slots [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc on_rows {x1 y1 x2} {
    for {set row 0} {$row < $::island_rows} {incr row} {
        set y [expr {$y1 + $row * [to_dbu $::row_height]}]
        set inside 0
        if {[dict exists $::row_spans $y]} {
            foreach span [dict get $::row_spans $y] {
                if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}
# the masters of an island, widest first, the tie cell with a free site on
# each side
set island_masters [lrepeat $island_flops $island_flop_master]
foreach {master count} $island_cells {
    lappend island_masters {*}[lrepeat $count $master]
}
lappend island_masters $tie_master
set site [to_dbu $site_width]
set island_widths [dict create]
foreach master $island_masters {
    set width [[$db findMaster $master] getWidth]
    if {$master eq $tie_master} {
        incr width [expr {2 * $site}]
    }
    dict set island_widths $master $width
}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# movable cell length that a window covers
proc box_overlap {x1 y1 x2} {
    global island_rows row_height row_movable
    set length 0
    for {set row 0} {$row < $island_rows} {incr row} {
        set y [expr {$y1 + $row * [to_dbu $row_height]}]
        if {![dict exists $row_movable $y]} {
            continue
        }
        foreach span [dict get $row_movable $y] {
            lassign $span a b
            incr length [expr {max(0, min($b, $x2) - max($a, $x1))}]
        }
    }
    return $length
}

# Legal places for an island's cells in a window, first fit by width into the
# stretches of its rows between fixed cells: a list of {master x y orient} in
# the order of island_masters, or "" if they do not fit.
proc pack_island {x1 y1 x2} {
    global island_masters island_widths island_rows row_height row_fixed row_orients site tie_master
    set free {}
    for {set row 0} {$row < $island_rows} {incr row} {
        set y [expr {$y1 + $row * [to_dbu $row_height]}]
        set start $x1
        set fixed {}
        if {[dict exists $row_fixed $y]} {
            set fixed [lsort -integer -index 0 [dict get $row_fixed $y]]
        }
        foreach span $fixed {
            lassign $span a b
            if {$b <= $x1 || $a >= $x2} {
                continue
            }
            if {$a > $start} {
                lappend free [list $y $start $a]
            }
            set start [expr {max($start, $b)}]
        }
        if {$start < $x2} {
            lappend free [list $y $start $x2]
        }
    }
    set order [lsort -integer -decreasing -index 1 [lmap master $island_masters index [lsearch -all $island_masters *] {
        list $index [dict get $island_widths $master]
    }]]
    set slots [lrepeat [llength $island_masters] ""]
    foreach entry $order {
        lassign $entry index width
        set taken 0
        foreach k [lsearch -all $free *] {
            lassign [lindex $free $k] y start end
            if {$end - $start >= $width} {
                set x $start
                if {[lindex $island_masters $index] eq $tie_master} {
                    incr x $site
                }
                lset slots $index [list [lindex $island_masters $index] $x $y [dict get $row_orients $y]]
                lset free $k [list $y [expr {$start + $width}] $end]
                set taken 1
                break
            }
        }
        if {!$taken} {
            return ""
        }
    }
    return $slots
}

# The window for an island near a spot: of the windows within about 80 um,
# unless asked further, that stand on whole rows clear of the halos, the gaps
# and the other islands and hold the island between their fixed cells, the
# one with the least logic under it plus half its distance from the spot.
# The logic under it then moves aside. Held to the nearest window with the
# least logic, islands in the packed south-east corner pushed 117 cells more
# than 20 um, one by 192 um, and a register 183 um from its clock gate
# (run r14).
proc island_box {spot {columns 8} {rows 20}} {
    global core box_height box_width island_rows row_height island_gaps macro_boxes island_boxes island_slots
    lassign $spot spot_x spot_y
    set row [expr {($spot_y - [$core yMin]) / [to_dbu $row_height]}]
    set y0 [expr {[$core yMin] + ($row - $island_rows / 2) * [to_dbu $row_height]}]
    set x0 [expr {[$core xMin] + (($spot_x - $box_width / 2 - [$core xMin]) / $::site) * $::site}]
    set step [expr {($box_width / 2 / $::site) * $::site}]
    set best ""
    for {set dx -$columns} {$dx <= $columns} {incr dx} {
        for {set dy -$rows} {$dy <= $rows} {incr dy} {
            set x1 [expr {$x0 + $dx * $step}]
            set y1 [expr {$y0 + $dy * [to_dbu $row_height]}]
            set x2 [expr {$x1 + $box_width}]
            set y2 [expr {$y1 + $box_height}]
            if {![on_rows $x1 $y1 $x2]} {
                continue
            }
            set clear 1
            foreach other [concat $island_gaps $macro_boxes $island_boxes] {
                lassign $other a1 b1 a2 b2
                if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cost [expr {[box_overlap $x1 $y1 $x2] + (abs($dx) * $step + abs($dy) * [to_dbu $row_height]) / 2}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            set slots [pack_island $x1 $y1 $x2]
            if {$slots ne ""} {
                set best [list $cost [list $x1 $y1 $x2 $y2] $slots]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost box slots
    dict set island_slots $box $slots
    return $box
}
proc box_centre {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
proc uncovered {points centres cover} {
    set left {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $cover} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}

# islands at both ends of every gap, which reach the cells inside it
set island_boxes {}
foreach gap $island_gaps {
    lassign $gap x1 y1 x2 y2
    set middle [expr {($x1 + $x2) / 2}]
    foreach y [list [expr {$y1 - $halo - $box_height / 2 - 1}] [expr {$y2 + $halo + $box_height / 2 + 1}]] {
        set box [island_box [list $middle $y] 6 12]
        if {$box eq ""} {
            fail "no room for an island at an end of the gap at ([um $middle], [um $y]) um"
        }
        lappend island_boxes $box
    }
}

# Greedy cover on 20 um bins of cells: the next island stands at the bin
# whose diamond holds the most uncovered cells, less the half diagonal of a
# bin, so that every cell of a covered bin is within reach.
set bin [to_dbu 20]
set bin_reach [expr {$cover - $bin * 3 / 4}]
set bins [dict create]
set bin_points [dict create]
foreach point $points {
    lassign $point x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    dict incr bins $key
    dict lappend bin_points $key $point
}
proc mark_covered {x y} {
    global bins bin bin_reach
    set rings [expr {$bin_reach / $bin + 1}]
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set dx -$rings} {$dx <= $rings} {incr dx} {
        for {set dy -$rings} {$dy <= $rings} {incr dy} {
            set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
            if {[dict exists $bins $key] && abs(($bx + $dx) * $bin + $bin / 2 - $x) + abs(($by + $dy) * $bin + $bin / 2 - $y) <= $bin_reach} {
                dict unset bins $key
            }
        }
    }
}
proc bin_gain {key} {
    global bins bin bin_reach
    lassign $key bx by
    set rings [expr {$bin_reach / $bin}]
    set gain 0
    for {set dx -$rings} {$dx <= $rings} {incr dx} {
        for {set dy [expr {abs($dx) - $rings}]} {$dy <= $rings - abs($dx)} {incr dy} {
            set other "[expr {$bx + $dx}] [expr {$by + $dy}]"
            if {[dict exists $bins $other]} {
                incr gain [dict get $bins $other]
            }
        }
    }
    return $gain
}
foreach box $island_boxes {
    mark_covered {*}[box_centre $box]
}
set candidates [dict keys $bin_points]
while {[dict size $bins] > 0} {
    set best_key ""
    set best_gain 0
    foreach key $candidates {
        set gain [bin_gain $key]
        if {$gain > $best_gain} {
            set best_gain $gain
            set best_key $key
        }
    }
    if {$best_key eq ""} {
        break
    }
    lassign $best_key bx by
    set centre_x [expr {$bx * $bin + $bin / 2}]
    set centre_y [expr {$by * $bin + $bin / 2}]
    set ranked [lsort -integer -index 0 [lmap point [dict get $bin_points $best_key] {
        list [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}] $point
    }]]
    set box ""
    foreach entry $ranked {
        set box [island_box [lindex $entry 1]]
        if {$box ne ""} {
            break
        }
    }
    set candidates [lsearch -all -inline -not -exact $candidates $best_key]
    if {$box eq ""} {
        continue
    }
    lappend island_boxes $box
    mark_covered {*}[box_centre $box]
}
set centres [lmap box $island_boxes {box_centre $box}]
set left [lsort -integer -index 1 [lsort -integer -index 0 [uncovered $points $centres $cover]]]
puts "spares: [llength $island_boxes] islands by bins, [llength $left] cells left out of reach"
while {[llength $left] > 0} {
    lassign [lindex $left 0] seed_x seed_y
    set members {}
    foreach point $left {
        lassign $point x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $cover / 2} {
            lappend members $point
        }
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set spot [list $seed_x $seed_y]
    set best [expr {abs($seed_x - $mean_x) + abs($seed_y - $mean_y)}]
    foreach point $members {
        lassign $point x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best} {
            set spot $point
            set best $distance
        }
    }
    set box [island_box $spot 8 30]
    if {$box eq ""} {
        puts "spares: no free room for an island near ([um $seed_x], [um $seed_y]) um"
        set left [lmap point $left {
            if {abs([lindex $point 0] - $seed_x) + abs([lindex $point 1] - $seed_y) <= $cover / 2} {
                continue
            }
            set point
        }]
        continue
    }
    lappend island_boxes $box
    set remaining [uncovered $left [list [box_centre $box]] $cover]
    if {[llength $remaining] == [llength $left]} {
        fail "an island at ([um $seed_x], [um $seed_y]) um covers no cell; its box stands too far away"
    }
    set left $remaining
}

# The islands' cells, held from the repairs and firm, so that no spare moves.
# Every data input is tied, the reset high and the rest low.
set island_index 0
set spares 0
set spare_flops {}
foreach box $island_boxes {
    set low [odb::dbNet_create $block spare_island_low_$island_index]
    set high [odb::dbNet_create $block spare_island_high_$island_index]
    set flop_index 0
    foreach slot [dict get $island_slots $box] {
        lassign $slot master x y orient
        if {$master eq $tie_master} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_island_tie_$island_index]
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
        } elseif {$master eq $island_flop_master} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_island_flop_${island_index}_$flop_index]
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm SCE] connect $scan_enable
            lappend spare_flops $inst
            incr flop_index
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_island_${island_index}_$spares]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            incr spares
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$master ne $island_flop_master} {
            $inst setDoNotTouch 1
        }
        set width [[$inst getMaster] getWidth]
        dict lappend row_fixed $y [list $x [expr {$x + $width}]]
    }
    incr island_index
}
puts "spares: $island_index islands, [llength $spare_flops] spare flops, $spares other spares"
