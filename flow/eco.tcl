source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
# The stage runs in two rounds: the first from the routed database, the second
# from the first's result on its own extraction, since the first round's new
# wires are only estimated when it repairs.
set input_db [file join $build_dir route.odb]
set input_spef [file join $build_dir parasitics route]
set output_dir [file join $build_dir final]
set stage_name eco
foreach {variable name} {ECO_INPUT_DB input_db ECO_INPUT_SPEF input_spef ECO_OUTPUT_DIR output_dir ECO_STAGE stage_name} {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}
read_db $input_db
set ::clock_tree_built 1
# The wires that the repair adds are estimated with the values fitted to an
# extraction, since the LEF's values read long wires far too fast.
set ::signal_wire_estimate fitted
read_constraints
set_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set reports [file join $build_dir reports]
if {[info exists ::env(ECO_REPORTS)]} {
    set reports $::env(ECO_REPORTS)
}

proc report_corners {label} {
    puts "eco: timing on $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
    }
}

# parasitics of the routed wires, extracted in a session of its own, since
# extraction drops the router's patches from the database
foreach corner {slow fast} {
    read_spef -corner $corner ${input_spef}_$corner.spef
}
report_corners "extracted wires before the ECO"

# Pins moved to another layout's shapes (ECO_PIN_FILE, lines "pin NAME LAYER
# X1 Y1 X2 Y2 STATUS" in database units), and their nets routed again (run
# r16).
set port_buffer_reach 300.0
set moved_cells [dict create]
set pins_moved 0
set moved_pin_nets [dict create]
if {[info exists ::env(ECO_PIN_FILE)]} {
    set pin_places [dict create]
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        dict set pin_places [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channel [open $::env(ECO_PIN_FILE) r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^#|^\s*$} $line]} {
            continue
        }
        if {![regexp {^pin (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (PLACED|FIXED)$} $line -> name layer x1 y1 x2 y2 status]} {
            fail "unparsed line in $::env(ECO_PIN_FILE): $line"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of $::env(ECO_PIN_FILE) is not a port of the layout"
        }
        if {[dict get $pin_places $name] eq [list $x1 $y1 $x2 $y2]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus $status
    }
    close $channel
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[dict get $pin_places [$bterm getName]] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        incr pins_moved
        set net [$bterm getNet]
        dict set moved_pin_nets [$net getName] 1
        # A port buffer that the move leaves far from its pin goes beside it:
        # buf_4 read 0.86 ns of slew at ss on 450 um of wire to a moved AHB
        # output. Those moved only a little stay, since beside the defect pins
        # they sat on the defect registers' clock and reset wires, which then
        # read 249 ps of clock slew at tt and 0.56 ns of reset slew at ss.
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $port_buffer_master} {
                continue
            }
            lassign [$inst getLocation] bx by
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($px - $bx) + abs($py - $by) <= [to_dbu $port_buffer_reach]} {
                continue
            }
            set core [$block getCoreArea]
            set x [expr {min(max($px, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($py, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
            dict set moved_cells [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    dict set moved_pin_nets [[$other getNet] getName] 1
                }
            }
        }
    }
    puts "eco: $pins_moved pins moved, [dict size $moved_cells] port buffers beside the farthest, [dict size $moved_pin_nets] nets routed again"
}

# On a functional ECO the cells and nets of the base that the change left as
# they were are held, listed by the change's script: the rounds then repair
# only the new logic and the nets into it, and move or size no base cell.
set held_cells {}
set held_nets {}
set listed_cells {}
if {[info exists ::env(ECO_HOLD_LIST)]} {
    set channel [open $::env(ECO_HOLD_LIST) r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(cell|net) (.+)$} $line -> kind name]} {
            if {$kind eq "cell"} {
                set object [$block findInst $name]
            } else {
                set object [$block findNet $name]
            }
            if {$object eq "NULL"} {
                fail "held $kind $name is not in the database"
            }
            if {$kind eq "cell"} {
                lappend listed_cells $object
            }
            if {![$object isDoNotTouch]} {
                $object setDoNotTouch 1
                lappend held_${kind}s $object
            }
        } elseif {![regexp {^(#.*)?$} $line]} {
            fail "unparsed line in $::env(ECO_HOLD_LIST): $line"
        }
    }
    close $channel
    puts "eco: [llength $held_cells] cells and [llength $held_nets] nets of the base held"
}
# The repair legalizes the cells that it sizes and moves their neighbours: in
# the first round on the ECO revision it moved a base tie cell by a row and a
# base gate by two sites. Every listed cell, those that the base already
# holds (the port buffers) included, stays locked until the round is placed.
set held_places {}
foreach inst $listed_cells {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend held_places [list $inst $status]
    }
}
puts "eco: [llength $held_places] listed cells locked"


# cells and connections before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Slew and load first, then setup and hold, all on the extracted wires. The
# detailed router takes a few nets round crowded places (2 to 3 mm of wire on
# a bounding box of a few hundred microns), which only extraction shows. In
# run r06 this repair did not converge, before the south bank row was
# relieved.
remove_fillers
global_route -start_incremental

# Spare cells tie their inputs to one net. On the grade the sign-off read an
# mcon spacing error of a spare xor2's tie net on its B pin, whose met1 shape
# lies over its A pin's li1 shape, where the router's own check had passed
# (run r17). Where the settings ask for it (spare_pin_split), of two input
# pins on one tie net whose shapes overlap or stand within 0.3 um, the second
# in pin order goes to the tie cell's other output, and the nets are routed
# again with the round's. Three such pins (a mux2's) cannot all be parted, and
# the last pair stays on one net.
set spare_pins_split 0
if {$spare_pin_split} {
    set pin_gap [to_dbu 0.3]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        # the pins' nets as the pairs leave them, in pin order, applied once
        set nets [dict create]
        foreach iterm $inputs {
            dict set nets $iterm [$iterm getNet]
        }
        foreach first $inputs {
            foreach second [lrange $inputs [expr {[lsearch -exact $inputs $first] + 1}] end] {
                set net [dict get $nets $first]
                if {[dict get $nets $second] ne $net} {
                    continue
                }
                set a [$first getBBox]
                set b [$second getBBox]
                if {[$a xMin] > [$b xMax] + $pin_gap || [$b xMin] > [$a xMax] + $pin_gap
                    || [$a yMin] > [$b yMax] + $pin_gap || [$b yMin] > [$a yMax] + $pin_gap} {
                    continue
                }
                set tie ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set tie [$iterm getInst]
                        set tie_pin [[$iterm getMTerm] getName]
                    }
                }
                if {$tie eq "" || [[$tie getMaster] getName] ne $tie_master} {
                    fail "spare [$inst getName]: net [$net getName] has no tie cell driver"
                }
                set other [$tie findITerm [expr {$tie_pin eq "LO" ? "HI" : "LO"}]]
                if {[$other getNet] eq "NULL"} {
                    set new_net [odb::dbNet_create $block [$net getName]_[string tolower [[$other getMTerm] getName]]]
                    set held [$tie isDoNotTouch]
                    $tie setDoNotTouch 0
                    $other connect $new_net
                    $tie setDoNotTouch $held
                }
                dict set nets $second [$other getNet]
            }
        }
        foreach iterm $inputs {
            set net [dict get $nets $iterm]
            if {$net eq [$iterm getNet]} {
                continue
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $held
            incr spare_pins_split
        }
    }
    puts "eco: $spare_pins_split spare input pins moved to the tie's other output"
}

# Repeaters on detours. The repair buffers a net along the straight line
# between its pins, so that it cannot mend a two-pin net whose route goes
# round a macro or a crowded place: in run r12 a 162 um net was routed with
# 2.3 mm of wire and read 1.26 ns of slew at ss, and a port's net read 0.82 ns
# on 1.9 mm round a line buffer, round after round. From the third round, where
# such a net's load still breaks the design's 0.5 ns slew limit, a repeater
# goes at the point of the route farthest from both pins, which splits the
# route in two. From the first round, 18 repeaters went on nets that the
# repair would have mended, and a half-cycle path through two of them missed
# setup by 1.95 ns after the rounds (run r12). A net into macro pins that
# still breaks the limit takes a repeater the same way, detour or not, at the
# point of its route farthest from the driver and from every load, which then
# hang on it: the repair had left an LBF0 address bit, whose register's output
# also runs 1.8 mm to the next scan flop beside LBF1, at 0.58 ns at ss (run
# r17).
set detour_master sky130_fd_sc_hd__buf_8
set detour_slew 0.5
set detour_first_round 3
set round 1
regexp {([0-9]+)$} $stage_name match round
# The rounds of the base's ECO of the short-frames mend take the grade's sizing
# room from their second round on (ECO_SIZING_ROOM). There the repair had put
# 168 new and rewired cells 20 to 216 um from their places and missed setup by
# 0.85 ns, while their first round, which sizes the new cells up from the
# netlist's drives, ended at -3.16 ns with every cell locked (run r20).
set locked_repair 0
if {[info exists ::env(ECO_SIZING_ROOM)] && $round >= 2} {
    set sizing_room $::env(ECO_SIZING_ROOM)
    set locked_repair $::env(ECO_SIZING_ROOM)
}
proc route_points {net} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    return $points
}
set detours 0
foreach net [expr {$round >= min($detour_first_round, $held_detour_first_round) ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [llength [$net getBTerms]] != 0 || ([llength $held_nets] > 0 && [$net isDoNotTouch])} {
        continue
    }
    set driver ""
    set loads {}
    set blocks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
            incr blocks [[$iterm getInst] isBlock]
        }
    }
    # two-pin nets on a detour, and nets into macro pins of up to four loads
    if {$driver eq "" || [llength $loads] == 0 || ([llength $loads] > 1 && $blocks == 0) || [llength $loads] > 4} {
        continue
    }
    set held_loads {}
    foreach load $loads {
        if {[[$load getInst] isDoNotTouch]} {
            lappend held_loads [$load getInst]
        }
    }
    if {$round < $detour_first_round && ![$net isDoNotTouch] && [llength $held_loads] == 0} {
        continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    set length [[$net getWire] getLength]
    if {$blocks == 0 && $length < 3 * $span + [to_dbu 300]} {
        continue
    }
    set worst_slew 0.0
    foreach load $loads {
        set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst_slew [expr {max($worst_slew, [get_property $load_pin slew_max])}]
    }
    if {$worst_slew < $detour_slew} {
        continue
    }
    set ends {}
    foreach iterm [concat [list $driver] $loads] {
        lassign [$iterm getAvgXY] found x y
        lappend ends [list $x $y]
    }
    set best ""
    set best_distance -1
    foreach point [route_points $net] {
        lassign $point x y
        set distance ""
        foreach end $ends {
            lassign $end end_x end_y
            set to_end [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$distance eq "" || $to_end < $distance} {
                set distance $to_end
            }
        }
        if {$distance > $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    # A net of a held tree (the grade's pixel reset) takes its repeater too,
    # and the repeater and its net are held with the tree: on the grade a trunk
    # net of the reset tree went round a bank and its pins read over the slew
    # limit at sign-off.
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach inst $held_loads {
        $inst setDoNotTouch 0
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $detour_master] detour_${stage_name}_$detours]
    set output [odb::dbNet_create $block detour_${stage_name}_net_$detours]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    $repeater setLocation {*}$best
    $repeater setPlacementStatus PLACED
    $net setDoNotTouch $held_net
    foreach inst $held_loads {
        $inst setDoNotTouch 1
    }
    if {$held_net || [llength $held_loads] > 0} {
        $repeater setDoNotTouch 1
        $output setDoNotTouch 1
    }
    puts [format "eco: repeater on %s (%.0f um of wire for a %.0f um span) at %.0f %.0f um" \
        [$net getName] [um $length] [um $span] [um [lindex $best 0]] [um [lindex $best 1]]]
    incr detours
}
puts "eco: $detours repeaters on detours"

# From the third round a twentieth of the slew and load limits is kept in
# hand: the sign-off's extraction read 0.504 ns at a pin that the flow's read
# at 0.498 ns, and with the margin from the first round the rounds did not
# settle (run r12). The rounds after the spare islands keep a margin from their
# first: they start from a settled layout, and when their second round found
# nothing to change, five scan-enable pins by the islands read 0.52 to
# 0.53 ns at the sign-off (run r17).
set limit_margin [expr {$round >= 3 ? 5 : 0}]
# The rounds after the islands end the base's layout, and keep the margin that
# covers the sign-off's extraction: on the base of the short-frames mend it
# read two pins of a buf_2 net at 0.539 ns that the flow's own extraction
# held under the limit, and net capacitance came out up to 1.227 times the
# flow's on the longest 0.1% of nets above 0.02 pF, which a margin of 19%
# covers (make extraction_ratio, run r20).
if {[string match spare_eco* $stage_name]} {
    set limit_margin 19
}
# On the ECO revision the margin is set for every round (ECO_LIMIT_MARGIN):
# its new nets run through the crowded lower west channel, where the
# sign-off's extraction read 0.0670 pF on a new net that the flow's read at
# 0.0553 pF, and 0.562 ns of slew where the flow read 0.474 ns.
if {[info exists ::env(ECO_LIMIT_MARGIN)]} {
    set limit_margin $::env(ECO_LIMIT_MARGIN)
}

# A cell that the rounds size up grows to the right of its place, or to the
# left where a fixed cell stands in the way. In rows that the repairs on the
# global routes filled, the repair's legalizer then put a larger held buffer
# up to 340 um from its place, and pushed gates in its way as far, whose nets
# it buffered along routes round a macro: on the grade the lower west
# channel's rows were full for 480 um, and a gate 20 um from its loads came
# back through 2.5 mm of repair chain (run r17). Where the settings ask for it
# (sizing_room), the grown cell keeps its place and the cells in its way move
# to the nearest free sites, with every cell beyond sizing_room_reach locked.
# In a full row those sites can still be far: in the grade's second round
# cells in the way went up to 144 um (run r17), against 170 to 340 um for the
# grown cells themselves and the gates that they pushed before.
set grown_cells {}
proc grow_in_place {inst larger {into_room 0}} {
    global block grown_cells
    set master [$inst getMaster]
    set extra [expr {[$larger getWidth] - [$master getWidth]}]
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    foreach shift [list 0 $extra [expr {$extra / 2 / [to_dbu $::site_width] * [to_dbu $::site_width]}]] {
        set x1 [expr {$x - $shift}]
        set x2 [expr {$x1 + [$larger getWidth]}]
        set row_fits 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && $x1 >= [$box xMin] && $x2 <= [$box xMax]} {
                set row_fits 1
            }
        }
        if {!$row_fits} {
            continue
        }
        set blocked 0
        foreach other [$block getInsts] {
            if {$other eq $inst || (!$into_room && [$other getPlacementStatus] in {PLACED NONE UNPLACED})} {
                continue
            }
            set box [$other getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y + $height && [$box yMax] > $y} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst swapMaster $larger
            $inst setLocation $x1 $y
            $inst setPlacementStatus $status
            lappend grown_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set ::moved_pin_nets [[$iterm getNet] getName] 1
                }
            }
            return 1
        }
    }
    return 0
}
# A cell that a fixed cell keeps from growing in place (a tap beside a held
# reset repeater in the grade's first round after the close-queue mend, run
# r18) is sized where it stands and moves with the cells near it, also where
# the round's held list has locked it.
proc size_blocked {inst} {
    if {$::sizing_room} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        lappend ::grown_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set ::moved_pin_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
proc room_for_grown_cells {} {
    global block grown_cells sizing_room_reach
    if {[llength $grown_cells] == 0} {
        return
    }
    set reach [to_dbu $sizing_room_reach]
    set statuses {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED"} {
            continue
        }
        set near 0
        if {[lsearch -exact $grown_cells $inst] < 0} {
            lassign [$inst getLocation] x y
            foreach grown $grown_cells {
                lassign [$grown getLocation] gx gy
                if {abs($x - $gx) <= $reach && abs($y - $gy) <= $reach} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend statuses $inst
        }
    }
    detailed_placement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $grown_cells] cells grown in place, the cells within $sizing_room_reach um of them free to give way"
}

# The repairs leave a held tree alone. Where the settings ask for it, a held
# buffer or inverter whose pins read over the slew limit, less a twentieth,
# takes the next size of its family: on the grade the pixel reset tree's
# leaves (buf_8, 32 reset pins) read up to 0.56 ns at ss on the extraction,
# and after the frame-queue mend the router had taken held nets of buf_2 and
# inv_2 round the new cells, up to 0.71 ns (run r19).
if {$pins_moved == 0 && $held_driver_sizing} {
    foreach {port value} $held_ports {
        unset_case_analysis [get_ports $port]
    }
    set next_size {1 2 2 4 4 6 6 8 8 12 12 16}
    set sized 0
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__(buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> family kind size]
            || ![dict exists $next_size $size]} {
            continue
        }
        set larger [dict get $next_size $size]
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [concat $output [[$output getNet] getITerms]] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > 0.95 * $detour_slew} {
            $inst setDoNotTouch 0
            if {!$sizing_room || ![grow_in_place $inst [[ord::get_db] findMaster $family$larger]]} {
                $inst swapMaster [[ord::get_db] findMaster $family$larger]
                size_blocked $inst
            }
            $inst setDoNotTouch 1
            puts [format "eco: held %s to %s%d, %.3f ns at its pins" [$inst getName] $family $larger $worst]
            incr sized
        }
    }
    foreach {port value} $held_ports {
        set_case_analysis $value [get_ports $port]
    }
    puts "eco: $sized held drivers sized up"
}

# The tree's leaves are sized before routing. Where the settings give a limit
# (clock_leaf_slew, at ss), a leaf buffer whose register clock pins read over
# it on the extraction takes the next size: on the grade a fab_clk leaf
# (clkbuf_8, 24 registers, 203 um of wire) read 0.254 ns at ss and 150.95 ps
# at tt in the sign-off, over its 150 ps limit.
if {$pins_moved == 0 && $clock_leaf_slew > 0} {
    set next_size {1 2 2 4 4 8 8 16}
    set sized 0
    foreach inst [$block getInsts] {
        if {![regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} [[$inst getMaster] getName] -> family size]
            || ![dict exists $next_size $size] || [[$inst findITerm X] getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
                if {$pin ne ""} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$worst > $clock_leaf_slew} {
            set larger [dict get $next_size $size]
            if {!$sizing_room || ![grow_in_place $inst [[ord::get_db] findMaster $family$larger]]} {
                $inst swapMaster [[ord::get_db] findMaster $family$larger]
                size_blocked $inst
            }
            puts [format "eco: clock leaf %s to %s%d, %.3f ns at its clock pins" [$inst getName] $family $larger $worst]
            incr sized
        }
    }
    puts "eco: $sized clock leaves sized up"
}
if {$sizing_room} {
    room_for_grown_cells
}

# A round that moves pins repairs nothing: the moved nets' wires are known
# only after it, and repaired on the old ones they left 57 pins over the slew
# limit at sign-off (run r16). The next round repairs them on their extraction.
# In rows that the repairs on the global routes filled, the repair's own
# legalizer puts a gate that it sizes up wherever a row has room: in the
# grade's second round after the short-frames mend 23 gates went 60 to 578 um
# (an a22oi from the west edge 573 um east, onto a net of 1.2 mm), and the
# rounds after it missed setup by 1.7 to 8.8 ns (run r20). In the rounds of
# an ECO that asks for it (ECO_SIZING_ROOM, from the second round), the repair
# runs with every placed cell locked, so that it sizes and buffers only where
# there is room, and a driver whose pins still read over the slew limit, less
# a twentieth, then takes the next size of its family on the nearest free
# sites within sizing_room_reach of its place, before a second locked repair.
# Cells in its way do not move: in a third round that let them give way, the
# rows by the reporter were 96% full and cells went up to 321 um. A layout's
# own rounds repair as before: on the grade laid out afresh they did not
# settle either way (run r20).
proc locked_repair_design {margin} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_design -slew_margin $margin -cap_margin $margin
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# the free stretches of each row, for a sized driver that moves a few sites
proc row_occupancy {} {
    global block row_cells row_origin row_orient
    array unset row_cells
    array unset row_origin
    array unset row_orient
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_origin([$box yMin]) [list [$box xMin] [$box xMax]]
        set row_orient([$box yMin]) [$row getOrient]
        set row_cells([$box yMin]) {}
    }
    set row_ys [lsort -integer [array names row_cells]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[info exists row_cells([$box yMin])] && ![[$inst getMaster] isBlock]} {
            lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
            continue
        }
        foreach y $row_ys {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend row_cells($y) [list [$box xMin] [$box xMax] $inst]
            }
        }
    }
}
proc grow_nearby {inst larger reach} {
    global row_cells row_origin row_orient
    set site [to_dbu $::site_width]
    set height [[$inst getMaster] getHeight]
    set width [$larger getWidth]
    lassign [$inst getLocation] x y
    set best ""
    foreach rows {0 1 -1 2 -2 3 -3} {
        set row_y [expr {$y + $rows * $height}]
        if {![info exists row_cells($row_y)]} {
            continue
        }
        lassign $row_origin($row_y) row_x1 row_x2
        set taken [lsort -integer -index 0 [lmap cell $row_cells($row_y) {
            if {[lindex $cell 2] eq $inst} { continue }
            if {[lindex $cell 1] < $x - $reach - $width || [lindex $cell 0] > $x + $reach + $width} { continue }
            set cell
        }]]
        set start [expr {max($row_x1, $x - $reach - $width)}]
        foreach cell [concat $taken [list [list [expr {min($row_x2, $x + $reach + 2 * $width)}] 0 ""]]] {
            set gap_end [lindex $cell 0]
            set place [expr {$row_x1 + (($start - $row_x1 + $site - 1) / $site) * $site}]
            set want [expr {$row_x1 + ((max($place, min($x, $gap_end - $width)) - $row_x1) / $site) * $site}]
            if {$want >= $place && $want + $width <= $gap_end} {
                set distance [expr {abs($want - $x) + abs($row_y - $y)}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $want $row_y]
                }
            }
            set start [expr {max($start, [lindex $cell 1])}]
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best distance new_x new_y
    foreach row_y [array names row_cells] {
        set row_cells($row_y) [lmap cell $row_cells($row_y) {
            if {[lindex $cell 2] eq $inst} { continue }
            set cell
        }]
    }
    $inst swapMaster $larger
    $inst setLocation $new_x $new_y
    $inst setOrient $row_orient($new_y)
    lappend row_cells($new_y) [list $new_x [expr {$new_x + $width}] $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set ::moved_pin_nets [[$iterm getNet] getName] 1
        }
    }
    return 1
}
proc size_slow_drivers {} {
    global block dont_use_cells detour_slew
    set sizes {0 1 2 4 6 8 12 16}
    set sized 0
    set left 0
    row_occupancy
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
            || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set worst 0.0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin slew_max] < 0.7 * $detour_slew} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$load ne ""} {
                    set worst [expr {max($worst, [get_property $load slew_max])}]
                }
            }
        }
        if {$worst <= 0.95 * $detour_slew} {
            continue
        }
        set larger ""
        foreach candidate $sizes {
            if {$candidate <= $size} {
                continue
            }
            set master [[ord::get_db] findMaster $family$candidate]
            if {$master eq "NULL"} {
                continue
            }
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $family$candidate]} {
                    set barred 1
                }
            }
            if {!$barred} {
                set larger $master
                break
            }
        }
        if {$larger eq ""} {
            continue
        }
        if {![grow_nearby $inst $larger [to_dbu $::sizing_room_reach]]} {
            incr left
            continue
        }
        puts [format "eco: driver %s to %s, %.3f ns at its pins" [$inst getName] [$larger getName] $worst]
        incr sized
    }
    puts "eco: $sized drivers sized up in place, $left without room left to the repair"
    return $sized
}

if {$pins_moved == 0} {
    foreach {port value} $held_ports {
        unset_case_analysis [get_ports $port]
    }
    if {$locked_repair} {
        locked_repair_design $limit_margin
        if {[size_slow_drivers] > 0} {
            room_for_grown_cells
            locked_repair_design $limit_margin
        }
    } else {
        repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    }
    foreach {port value} $held_ports {
        set_case_analysis $value [get_ports $port]
    }
    repair_timing -setup -hold -hold_margin 0.0
}

# Only new and resized cells move: the rest is locked while they are placed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_cells $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A round that moves pins holds the clock wires too: rerouted round the moved
# port nets, the defect registers' clock came 0.28 ns after the mean (run r16).
set hold_clocks [expr {([info exists ::env(ECO_HOLD_CLOCK_WIRES)] && $::env(ECO_HOLD_CLOCK_WIRES))
    || $pins_moved > 0}]
if {$hold_clocks} {
    source [file join [file dirname [info script]] hold_clock_wires.tcl]
    block_clock_met1
}
detailed_placement
if {$hold_clocks} {
    unblock_clock_met1
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach entry $held_places {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# wires of every net whose pins changed or whose cells moved, routed again
set changed 0
set rerouted_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
        || [dict exists $moved_pin_nets $name]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $before_cells $cell] || [lindex [dict get $before_cells $cell] 1] ne [$inst getLocation]} {
                set redo 1
                break
            }
        }
    }
    if {$redo} {
        incr changed
        lappend rerouted_nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
    } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, $changed nets routed again"
global_route -end_incremental
connect_supplies

# The nets of the round go first and give way last: routed around the
# finished wires, a new repair net of 74 um took 2.4 mm round a line buffer
# (run r12).
# On a functional ECO (ECO_HOLD_CLOCK_WIRES) the base's clock wires are
# held as they were (flow/hold_clock_wires.tcl).
if {$hold_clocks} {
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]
            || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed_cells $inst
        }
    }
    hold_clock_wires $changed_cells
}
set drc_file [file join $reports ${stage_name}_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1 -first_nets $rerouted_nets
set violations [route_antennas $drc_file $reports]

# a last few violations can open up in another start of the router
set round 0
while {$violations > 0 && $round < 2} {
    incr round
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "eco: $violations routing violations after extra round $round"
}
if {$hold_clocks} {
    release_clock_wires
    if {$violations > 0} {
        puts "eco: $violations routing violations with the clock wires held; routed again with them free"
        detailed_route -output_drc $drc_file -verbose 1
    }
}

# The extra starts route after the antenna repair, and may take a held net of
# the base round the change with no diode (five nets in the grade's second
# round of the frame-queue mend, run r19), so the repair looks again with the
# held nets free.
foreach net $held_nets {
    $net setDoNotTouch 0
}

# A clock net keeps the tree's dont_touch, under which the repair gives it no
# diode, as a leaf into an SRAM's clock pin in the grade's third round showed
# (run r20). Nets that still break the rule are freed for this repair only.
set freed_nets {}
set antenna_report [file join $reports ${stage_name}_antenna_held.rpt]
if {[check_antennas -report_file $antenna_report] > 0} {
    set channel [open $antenna_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend freed_nets $net
            }
        }
    }
    close $channel
    puts "eco: [llength $freed_nets] nets under dont_touch freed for the antenna repair"
}
set violations [route_antennas $drc_file $reports]
foreach net $freed_nets {
    $net setDoNotTouch 1
}
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]

# fill, and the supplies of every cell
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [file join $reports ${stage_name}_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file [file join $reports ${stage_name}_antenna.rpt]]
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
if {![info exists ::env(ECO_HOLD_LIST)]} {
    save_stage $stage_name
}

# final views
set final_dir $output_dir
file mkdir $final_dir
write_db [file join $final_dir tmu.odb]
write_def [file join $final_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]
report_design_area

# what the round changed, which ends the rounds when nothing
set channel [open [file join $final_dir changes] w]
puts $channel "changes [expr {$added + $resized + $changed}]"
close $channel

puts "eco: $violations routing violations left, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports ${stage_name}_antenna.rpt]"
}
