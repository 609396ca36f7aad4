source [file join [file dirname [info script]] islands.tcl]

# Cells by row on the global placement: only the taps hold their place, and
# every other cell counts on the row nearest to it, where the legalizer will
# put it.
set core [$block getCoreArea]
set halo [to_dbu $macro_halo]
set row_pitch [to_dbu $row_height]
set row_fixed [dict create]
set row_movable [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set span [list $x [expr {$x + [$master getWidth]}]]
    if {[$inst isFixed]} {
        dict lappend row_fixed $y $span
    } else {
        set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_pitch) * $row_pitch}]
        dict lappend row_movable $y $span
    }
}
source [file join [file dirname [info script]] island_choice.tcl]

# A spare flop takes the clock that most rising-edge registers within the
# island's reach use, straight from its port, so that the clock tree gives it
# a leaf as it does every register.
set spare_names [dict create]
foreach flop $spare_flops {
    dict set spare_names [$flop getName] 1
}
set registers {}
set port_counts [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $spare_names [$inst getName]]} {
        continue
    }
    lassign [clock_domain $inst] port edge
    if {$edge eq "rise"} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $port]
        dict incr port_counts $port
    }
}
set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 $port_counts] 0]
set flop_clocks [dict create]
foreach flop $spare_flops {
    lassign [$flop getLocation] spot_x spot_y
    set votes [dict create]
    foreach register $registers {
        lassign $register x y port
        if {abs($x - $spot_x) + abs($y - $spot_y) <= $cover} {
            dict incr votes $port
        }
    }
    set port $busiest
    if {[dict size $votes] > 0} {
        set port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
    [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
    dict incr flop_clocks $port
}

puts "place: $island_index spare islands on the global placement, spare flops by clock: $flop_clocks"
