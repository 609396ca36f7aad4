source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# Nets whose global-route guides cross the middle line of the south bank row,
# by the gap or the bank that they cross at: the cut of the row before
# detailed routing, on the database that CUT_DATABASE names.
read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]

# the south row's banks, and the macro west of them
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tb* [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
if {[llength $banks] != 4} {
    fail "south_row_cut: [llength $banks] template bank macros, not 4"
}
set low [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set south [lsort -integer -index 0 [lmap box $banks {
    if {[$box yMin] != $low} continue
    list [$box xMin] [$box xMax] [$box yMax]
}]]
set middle [expr {($low + [lindex $south 0 2]) / 2}]
set west 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] <= [lindex $south 0 0] && [$box yMin] <= $middle && $middle <= [$box yMax]} {
        set west [expr {max($west, [$box xMax])}]
    }
}
set regions [list [list "west gap" $west [lindex $south 0 0]]]
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    lappend regions [list "over a bank" [lindex $left 0] [lindex $left 1]]
    lappend regions [list "gap between the banks" [lindex $left 1] [lindex $right 0]]
}
lappend regions [list "over a bank" [lindex $south end 0] [lindex $south end 1]]
lappend regions [list "east edge" [lindex $south end 1] [[$block getDieArea] xMax]]

# a net counts once in each region where one of its guides spans the line
set counts [dict create]
set crossing 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    set seen {}
    foreach guide $guides {
        set box [$guide getBox]
        if {[$box yMin] < $middle && $middle < [$box yMax]} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach region $regions {
                lassign $region label a b
                if {$a <= $x && $x < $b && $label ni $seen} {
                    lappend seen $label
                }
            }
        }
    }
    foreach label $seen {
        dict incr counts $label
    }
    if {[llength $seen] > 0} {
        incr crossing
    }
}
if {$unrouted > 0} {
    fail "south_row_cut: $unrouted nets with two or more pins have no guides"
}
puts [format "south_row_cut: nets crossing the south bank row at y = %.1f um at global route: %d" [um $middle] $crossing]
foreach label {"west gap" "gap between the banks" "east edge" "over a bank"} {
    puts [format "south_row_cut:   %-22s %d" $label [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]]
}
if {[info exists ::env(CUT_LIMIT)] && $crossing > $::env(CUT_LIMIT)} {
    fail "south_row_cut: $crossing nets cross the south bank row, over the limit of $::env(CUT_LIMIT)"
}
