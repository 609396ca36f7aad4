# The base's clock wires, held through a functional ECO's detailed routing.
# The router rips up and reroutes nets round the ones that it routes, clock
# nets included, and neither a FIXED wire type nor dont_touch stops it: in
# run r15 the ECO rerouted 15 base clock nets whose pins it left as they
# were, and their extracted wire grew by up to 9%, which put a base flop's
# clock pin 8 ps higher on the flow's extraction read at tt. Held, each clock
# net that has a wire is a special net with its shapes as special wires,
# which the router can neither move nor rip up; its own wire is detached
# meanwhile and attached again after, and must then be shape for shape what
# it was.

proc clock_wire_shapes {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set boxes {}
    while {[$shapes next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $boxes]
}

# A held wire on met1, or a via down to met1 or li1, over a pin of a new or
# resized cell can shut that pin in: the first try left four new pins with
# no access point (run r15). Such a clock net stays free, and the router may
# move it. Over the whole cells, 14 clock nets were left free, the node and
# the leaf of the worst base pin among them (run r15).
proc clock_wire_over_cells {wire boxes} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {li1 met1}} {
            continue
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                return 1
            }
        }
    }
    return 0
}

proc hold_clock_wires {cells} {
    set ::held_clock_wires {}
    # the signal pins of the new and resized cells, 0.3 um round: met1
    # spacing and a via's landing on met1
    set margin 300
    set boxes {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set free {}
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[clock_wire_over_cells $wire $boxes]} {
            lappend free [$net getName]
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        lappend ::held_clock_wires [list $net $wire [clock_wire_shapes $wire]]
        $wire detach
        $net setSpecial
    }
    puts "hold_clock_wires: [llength $::held_clock_wires] clock nets held as special wires,\
        [llength $free] over [llength $cells] new or resized cells left free: $free"
    clock_strips $cells
}

# The tracks beside a held clock wire, where they are free, are held too,
# within 100 um of a new or resized cell. Held alone, the clock wires kept
# their shapes, but the ECO's wires took the free tracks beside them: the
# worst base pin's leaf net read 0.0729 pF against the base's 0.0691 pF at
# tt with the same wire, and its pin 154 ps on the flow's extraction read at
# tt against 145 ps on the base (run r15). A strip is the track's width
# beside each straight piece of 2 um or more on met2 to met5, less every
# other shape on its layer within the layer's spacing, macros and special
# nets included, so that no held shape meets another net's.
proc clock_strips {cells} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set reach 100000
    set bin 100000
    set near [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
                dict set near $bx,$by 1
            }
        }
    }
    proc ::clock_strip_near {near bin x1 y1 x2 y2} {
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {[dict exists $near $bx,$by]} {
                    return 1
                }
            }
        }
        return 0
    }
    set strip_layers {met2 met3 met4 met5}
    # strips: layer x1 y1 x2 y2 horizontal net
    set strips {}
    set shape [odb::dbShape]
    foreach entry $::held_clock_wires {
        lassign $entry net wire
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    continue
                }
                set layer [$sbox getTechLayer]
                set name [$layer getName]
                if {$name ni $strip_layers} {
                    continue
                }
                set x1 [$sbox xMin]
                set y1 [$sbox yMin]
                set x2 [$sbox xMax]
                set y2 [$sbox yMax]
                if {![clock_strip_near $near $bin $x1 $y1 $x2 $y2]} {
                    continue
                }
                set pitch [$layer getPitch]
                if {$x2 - $x1 >= $y2 - $y1} {
                    if {$x2 - $x1 < 2000} {
                        continue
                    }
                    lappend strips [list $name $x1 $y2 $x2 [expr {$y2 + $pitch}] 1 $special [list $x1 $y1 $x2 $y2]]
                    lappend strips [list $name $x1 [expr {$y1 - $pitch}] $x2 $y1 1 $special [list $x1 $y1 $x2 $y2]]
                } else {
                    if {$y2 - $y1 < 2000} {
                        continue
                    }
                    lappend strips [list $name $x2 $y1 [expr {$x2 + $pitch}] $y2 0 $special [list $x1 $y1 $x2 $y2]]
                    lappend strips [list $name [expr {$x1 - $pitch}] $y1 $x1 $y2 0 $special [list $x1 $y1 $x2 $y2]]
                }
            }
        }
    }
    if {[llength $strips] == 0} {
        puts "hold_clock_wires: no clock wire beside the change to hold a strip by"
        return
    }
    # every other shape on the strips' layers near the strips, by layer: a
    # strip runs the length of its wire piece, beyond the change's reach
    set strip_near [dict create]
    foreach strip $strips {
        lassign $strip name x1 y1 x2 y2
        for {set bx [expr {max(0, $x1 - 5000) / $bin}]} {$bx <= ($x2 + 5000) / $bin} {incr bx} {
            for {set by [expr {max(0, $y1 - 5000) / $bin}]} {$by <= ($y2 + 5000) / $bin} {incr by} {
                dict set strip_near $bx,$by 1
            }
        }
    }
    set occupied [dict create]
    foreach name $strip_layers {
        dict set occupied $name {}
    }
    proc ::clock_strip_add {occupiedVar name x1 y1 x2 y2 {owner ""}} {
        upvar $occupiedVar occupied
        if {[dict exists $occupied $name]} {
            dict lappend occupied $name [list $x1 $y1 $x2 $y2 $owner]
        }
    }
    set held_names [dict create]
    foreach entry $::held_clock_wires {
        dict set held_names [[lindex $entry 0] getName] 1
    }
    foreach net [$block getNets] {
        if {[dict exists $held_names [$net getName]]} {
            continue
        }
        if {[$net isSpecial]} {
            foreach special [$net getSWires] {
                foreach sbox [$special getWires] {
                    if {[$sbox isVia]} {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL"} {
                            set via [$sbox getBlockVia]
                        }
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set layers [list [[$sbox getTechLayer] getName]]
                    }
                    if {![clock_strip_near $strip_near $bin [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                        continue
                    }
                    foreach name $layers {
                        clock_strip_add occupied $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wide
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        if {![clock_strip_near $strip_near $bin [expr {max(0, [$box xMin] - $reach)}] [expr {max(0, [$box yMin] - $reach)}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![clock_strip_near $strip_near $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach name $layers {
                clock_strip_add occupied $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            foreach name $strip_layers {
                clock_strip_add occupied $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] wide
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        clock_strip_add occupied [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    # the held clock shapes themselves count too, but for the strip's own
    # wire, which it abuts
    foreach entry $::held_clock_wires {
        lassign $entry net wire
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach name $layers {
                    if {$name in $strip_layers} {
                        dict lappend occupied $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $special]
                    }
                }
            }
        }
    }
    # the occupied shapes by bins of 10 um, for the strips' look-up
    set fine 10000
    set index [dict create]
    dict for {name boxes} $occupied {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            for {set bx [expr {$x1 / $fine}]} {$bx <= $x2 / $fine} {incr bx} {
                for {set by [expr {$y1 / $fine}]} {$by <= $y2 / $fine} {incr by} {
                    dict lappend index $name,$bx,$by $box
                }
            }
        }
    }
    set made 0
    set length 0
    foreach strip $strips {
        lassign $strip name x1 y1 x2 y2 horizontal special parent
        set layer [$tech findLayer $name]
        set min_spacing [$layer getSpacing]
        # wide shapes (supplies, macros) want more than the minimum
        set wide_spacing [expr {max(3 * $min_spacing, 1000)}]
        # free intervals along the strip
        if {$horizontal} {
            set free [list [list $x1 $x2]]
        } else {
            set free [list [list $y1 $y2]]
        }
        set seen [dict create]
        for {set bx [expr {($x1 - $wide_spacing) / $fine}]} {$bx <= ($x2 + $wide_spacing) / $fine} {incr bx} {
            for {set by [expr {($y1 - $wide_spacing) / $fine}]} {$by <= ($y2 + $wide_spacing) / $fine} {incr by} {
                if {![dict exists $index $name,$bx,$by]} {
                    continue
                }
                foreach box [dict get $index $name,$bx,$by] {
                    if {[dict exists $seen $box]} {
                        continue
                    }
                    dict set seen $box 1
                    lassign $box ox1 oy1 ox2 oy2 owner
                    # the strip's own wire piece, which it abuts; the rest of
                    # its own net keeps the spacing, as a notch would break it
                    if {$owner eq $special && [list $ox1 $oy1 $ox2 $oy2] eq $parent} {
                        continue
                    }
                    set spacing [expr {$owner eq "wide" ? $wide_spacing : $min_spacing}]
                    if {$ox1 >= $x2 + $spacing || $ox2 <= $x1 - $spacing || $oy1 >= $y2 + $spacing || $oy2 <= $y1 - $spacing} {
                        continue
                    }
                    if {$horizontal} {
                        set cut [list [expr {$ox1 - $spacing}] [expr {$ox2 + $spacing}]]
                    } else {
                        set cut [list [expr {$oy1 - $spacing}] [expr {$oy2 + $spacing}]]
                    }
                    set kept {}
                    foreach piece $free {
                        lassign $piece a b
                        lassign $cut c d
                        if {$d <= $a || $c >= $b} {
                            lappend kept $piece
                            continue
                        }
                        if {$c > $a} {
                            lappend kept [list $a $c]
                        }
                        if {$d < $b} {
                            lappend kept [list $d $b]
                        }
                    }
                    set free $kept
                }
            }
        }
        foreach piece $free {
            lassign $piece a b
            if {$b - $a < 1000} {
                continue
            }
            if {$horizontal} {
                set made_box [list $a $y1 $b $y2 $special]
            } else {
                set made_box [list $x1 $a $x2 $b $special]
            }
            lassign $made_box sx1 sy1 sx2 sy2
            odb::dbSBox_create $special $layer $sx1 $sy1 $sx2 $sy2 NONE
            # a later strip of another wire keeps its spacing from this one
            for {set bx [expr {$sx1 / $fine}]} {$bx <= $sx2 / $fine} {incr bx} {
                for {set by [expr {$sy1 / $fine}]} {$by <= $sy2 / $fine} {incr by} {
                    dict lappend index $name,$bx,$by $made_box
                }
            }
            incr made
            incr length [expr {$b - $a}]
        }
    }
    puts "hold_clock_wires: $made strips of free track, [expr {$length / 1000}] um, held beside [llength $strips] clock wire sides within 100 um of the change"
}

proc release_clock_wires {} {
    foreach entry $::held_clock_wires {
        lassign $entry net wire shapes
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
        if {[clock_wire_shapes [$net getWire]] ne $shapes} {
            fail "clock net [$net getName] changed while it was held"
        }
    }
    puts "hold_clock_wires: [llength $::held_clock_wires] clock nets released, each as it was"
    set ::held_clock_wires {}
}

# While new and resized cells are legalized, the clock nets' met1 shapes and
# their vias down to met1 are placement blockages, 0.3 um round, so that no
# such cell lands with a pin under a clock wire that is then held. Without
# them a new cell's pin lay under the met1 of the node net above the worst
# base pin, which then had to stay free and was routed again (run r15).
proc block_clock_met1 {} {
    set block [ord::get_db_block]
    set margin 300
    set ::clock_met1_blockages {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {li1 met1}} {
                continue
            }
            lappend ::clock_met1_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] \
                [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
    puts "hold_clock_wires: [llength $::clock_met1_blockages] clock met1 shapes blocked for placement"
}

proc unblock_clock_met1 {} {
    foreach blockage $::clock_met1_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::clock_met1_blockages {}
}
