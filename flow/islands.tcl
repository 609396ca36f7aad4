# A spare NOR2 of drive 4, the weakest kind of an island, reaches the 0.5 ns
# slew limit at ss near 0.048 pF. Beside two loads of 4.5 fF that leaves about
# 180 um of wire, so every logic cell has an island within 180 um.
set island_reach 180.0
set island_cells {
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_4 2
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__a21o_2 1
    sky130_fd_sc_hd__buf_4 1
}
set island_flop_master sky130_fd_sc_hd__sdfrtp_2
set island_flops 1
# an island's window on the routed layout, in rows and microns: its cells
# fill about 40 um of row, the flop alone 12 um
set island_rows 3
set island_width 20.24

# Gaps beside the south bank row, where the nets across the row pass: between
# the banks, from the west column of macros to the first bank, and from the
# last bank to the core's east edge. Boxes in database units.
proc south_row_gaps {} {
    set banks {}
    foreach inst [macro_instances] {
        if {[string match *u_tb* [$inst getName]]} {
            lappend banks $inst
        }
    }
    if {[llength $banks] == 0} {
        fail "no template bank macros"
    }
    set low [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
    set south {}
    foreach bank $banks {
        if {[[$bank getBBox] yMin] == $low} {
            lappend south [list [[$bank getBBox] xMin] $bank]
        }
    }
    set south [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
    set first [[lindex $south 0] getBBox]
    set y1 [$first yMin]
    set y2 [$first yMax]
    set west [[[ord::get_db_block] getCoreArea] xMin]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box xMax] <= [$first xMin] && [$box yMax] > $y1 && [$box yMin] < $y2} {
            set west [expr {max($west, [$box xMax])}]
        }
    }
    set gaps [list [list $west $y1 [$first xMin] $y2]]
    foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
        lappend gaps [list [[$left getBBox] xMax] $y1 [[$right getBBox] xMin] $y2]
    }
    set east [[[ord::get_db_block] getCoreArea] xMax]
    lappend gaps [list [[[lindex $south end] getBBox] xMax] $y1 $east $y2]
    return $gaps
}

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}
