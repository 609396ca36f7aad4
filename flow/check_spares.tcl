source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] islands.tcl]

set database [file join $build_dir spares tmu.odb]
if {[info exists ::env(SPARE_DATABASE)]} {
    set database $::env(SPARE_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports
set report_name spares.rpt
if {[info exists ::env(SPARE_REPORT)]} {
    set report_name $::env(SPARE_REPORT)
}
set report [open [file join $reports $report_name] w]
set errors 0
proc error_line {message} {
    puts $::report "ERROR $message"
    puts "check_spares: ERROR $message"
    incr ::errors
}

# spares by their connections
# A tie net is driven by a tie cell. A spare gate has every input on a tie net
# and drives nothing. A spare flop has its data and reset on tie nets and its
# output reaches nothing but scan data inputs and scan outputs.
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets [[$iterm getNet] getName] [$inst getName]
        }
    }
}
proc on_tie {iterm} {
    return [expr {[$iterm getNet] ne "NULL" && [dict exists $::tie_nets [[$iterm getNet] getName]]}]
}
proc kind_of {master} {
    regsub {^sky130_fd_sc_hd__} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}
# A net that reaches only scan data inputs and scan outputs, through buffers
# that the repairs put on long scan links
proc scan_only {net {depth 0}} {
    if {$depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        if {[[$sink getMTerm] getName] eq "SCD"} {
            continue
        }
        set master [[$sink getInst] getMaster]
        if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} {
            return 0
        }
        foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal] && ([$output getNet] eq "NULL" || ![scan_only [$output getNet] [expr {$depth + 1}]])} {
                return 0
            }
        }
    }
    return 1
}
set spares [dict create]
set spare_names [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tie_master} {
        continue
    }
    set inputs 0
    set tied 0
    set loads 0
    set scan_loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$pin in {CLK SCD SCE}} {
                continue
            }
            incr inputs
            incr tied [on_tie $iterm]
        } elseif {[$iterm isOutputSignal]} {
            if {[scan_only [$iterm getNet]]} {
                incr scan_loads [llength [[$iterm getNet] getITerms]]
            } else {
                incr loads
            }
        }
    }
    if {$inputs == 0 || $tied < $inputs || $loads > 0} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL" && $scan_loads > 0} {
        continue
    }
    lassign [$inst getLocation] x y
    set kind [kind_of [$master getName]]
    dict lappend spares $kind [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    dict set spare_names [$inst getName] $kind
}
set total [dict size $spare_names]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match *tapvpwrvgnd* $name] && ![string match *__fill_* $name]
        && ![string match *__decap_* $name]} {
        incr cells
    }
}
puts $report "spares $total of $cells cells without taps and fill ([format %.2f [expr {100.0 * $total / $cells}]]%), [dict size $tie_nets] tie nets"
dict for {kind places} $spares {
    puts $report [format "kind %-8s %4d" $kind [llength $places]]
}

# every kind of the islands' mix is there
set kinds [lsort -unique [lmap {master count} [concat $island_cells [list $island_flop_master $island_flops]] {kind_of $master}]]
foreach kind $kinds {
    if {![dict exists $spares $kind]} {
        error_line "no spare $kind"
    }
}

# no spare in the gaps of the south bank row
set gaps [south_row_gaps]
dict for {kind places} $spares {
    foreach place $places {
        if {[in_boxes {*}$place $gaps]} {
            error_line "a spare $kind stands in a gap of the south bank row at ([format %.1f [um [lindex $place 0]]], [format %.1f [um [lindex $place 1]]]) um"
        }
    }
}

# reach: from every other cell to the nearest spare of each kind, Manhattan,
# centre to centre. Cells in the gaps are measured on their own: islands
# stand only at the gaps' ends, and a spare reaches them through the island's
# buffer.
set gap_reach 300.0
set bin [to_dbu 100]
set grid [dict create]
dict for {kind places} $spares {
    foreach place $places {
        lassign $place x y
        dict lappend grid "$kind [expr {$x / $bin}] [expr {$y / $bin}]" $place
    }
}
proc nearest {kind x y limit} {
    set rings [expr {int(ceil(double($limit) / $::bin)) + 1}]
    set best ""
    set bx [expr {$x / $::bin}]
    set by [expr {$y / $::bin}]
    for {set dx -$rings} {$dx <= $rings} {incr dx} {
        for {set dy -$rings} {$dy <= $rings} {incr dy} {
            set key "$kind [expr {$bx + $dx}] [expr {$by + $dy}]"
            if {![dict exists $::grid $key]} {
                continue
            }
            foreach place [dict get $::grid $key] {
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}
set measured 0
set in_gaps 0
set worst [dict create]
set worst_gap 0
set misses 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [dict exists $spare_names [$inst getName]] || $name eq $tie_master
        || [string match *tapvpwrvgnd* $name] || [string match *__fill_* $name] || [string match *__decap_* $name]
        || [string match *__diode_* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set gap [in_boxes $x $y $gaps]
    set limit [to_dbu [expr {$gap ? $gap_reach : $island_reach}]]
    if {$gap} {
        incr in_gaps
    } else {
        incr measured
    }
    foreach kind $kinds {
        set distance [nearest $kind $x $y $limit]
        if {$distance eq "" || $distance > $limit} {
            incr misses
            if {$misses <= 20} {
                error_line "[$inst getName] at ([format %.1f [um $x]], [format %.1f [um $y]]) um has no spare $kind within [um $limit] um"
            }
            continue
        }
        if {$gap} {
            set worst_gap [expr {max($worst_gap, $distance)}]
        } elseif {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} {
            dict set worst $kind $distance
        }
    }
}
if {$misses > 20} {
    error_line "[expr {$misses - 20}] more cells and kinds out of reach"
}
puts $report "cells measured $measured, limit $island_reach um; in the gaps $in_gaps, limit $gap_reach um"
dict for {kind distance} $worst {
    puts $report [format "worst %-8s %6.1f um" $kind [um $distance]]
}
puts $report [format "worst in the gaps %6.1f um" [um $worst_gap]]
close $report
puts "check_spares: $total spares, $measured cells within $island_reach um of every kind, $in_gaps cells in the gaps, $errors errors"
if {$errors > 0} {
    fail "$errors spare island errors; see [file join $reports $report_name]"
}
