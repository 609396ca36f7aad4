source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set metal_dir $::env(METAL_DIR)
set step $::env(METAL_STEP)
set reports [file join $metal_dir reports]
set patch_dir [file join $metal_dir patch]
set route_dir [file join $metal_dir route]
set final_dir [file join $metal_dir final]
file mkdir $reports $patch_dir $route_dir $final_dir
set_thread_count $thread_count

# The change needs only these layers. Every net that it leaves as it was
# keeps its wires, and no layer above met3 is touched.
set metal_layers met1-met3
set metal_bottom_layer met1
set metal_top_layer met3

proc read_list {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    set channel [open $path r]
    set names {}
    while {[gets $channel line] >= 0} {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

if {$step eq "patch"} {
    set fast_lib $::env(FAST_LIB)
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib
    read_db $::env(METAL_BASE)
    set ::clock_tree_built 1
    read_constraints
    set db [ord::get_db]
    set block [ord::get_db_block]
    source [file join $flow_dir eco_common.tcl]
    read_base_database

    # Truth tables over four inputs: the learn command, the wait flop and
    # the two phase bits, one bit for each of the 16 input combinations.
    set ::mask 0xffff
    set command 0xff00
    set wait 0xf0f0
    set phase0 0xcccc
    set phase1 0xaaaa
    proc cell_value {master values} {
        lassign [cell_model $master] sequential inputs compiled
        foreach input $inputs {
            set value($input) 0
        }
        foreach {pin bits} $values {
            set value($pin) $bits
        }
        return [expr [lindex $compiled 1]]
    }
    proc single_input {master} {
        lassign [cell_model $master] sequential inputs compiled
        return [expr {!$sequential && [llength $inputs] == 1 && [llength $compiled] == 2}]
    }
    proc q_net {register} {
        set inst [$::block findInst [register_instance $register]]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "$register drives nothing"
        }
        return $net
    }

    # every copy of a net's value through buffers and inverters, as net
    # name and polarity
    proc copies_of {net} {
        set found [dict create [$net getName] 0]
        set queue [list [$net getName]]
        while {[llength $queue] > 0} {
            set name [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {![info exists ::b_loads($name)]} {
                continue
            }
            foreach load $::b_loads($name) {
                lassign $load inst pin
                set master $::b_master($inst)
                if {![single_input $master]} {
                    continue
                }
                set output [lindex [cell_model $master] 2 0]
                set pins [dict create {*}$::b_pins($inst)]
                if {![dict exists $pins $output]} {
                    continue
                }
                set bits [cell_value $master [list $pin 0xff00]]
                if {$bits == 0xff00} {
                    set inverted 0
                } elseif {$bits == 0x00ff} {
                    set inverted 1
                } else {
                    continue
                }
                set next [dict get $pins $output]
                if {![dict exists $found $next]} {
                    dict set found $next [expr {[dict get $found $name] ^ $inverted}]
                    lappend queue $next
                }
            }
        }
        return $found
    }

    # The learn command is the AND of the two flops. A two-input gate on
    # copies of both that gives their AND or NAND is a command gate; synthesis
    # may also merge the AND into another gate, which then must depend on the
    # flops only through their AND.
    set update_copies [copies_of [q_net u_settings_cdc.taken_update]]
    set command_copies [copies_of [q_net {u_settings_cdc.command_q[2]}]]
    proc through_and {master update_pin update_inverted command_pin command_inverted} {
        lassign [cell_model $master] sequential inputs compiled
        set others [lmap input $inputs {if {$input in [list $update_pin $command_pin]} continue; set input}]
        set update [expr {$update_inverted ? 0x3 : 0xc}]
        set command [expr {$command_inverted ? 0x5 : 0xa}]
        set depends 0
        for {set code 0} {$code < (1 << [llength $others])} {incr code} {
            set values [list $update_pin $update $command_pin $command]
            set index 0
            foreach input $others {
                lappend values $input [expr {($code >> $index) & 1 ? 0xffff : 0}]
                incr index
            }
            set bits [expr {[cell_value $master $values] & 0xf}]
            if {($bits & 0x7) != 0 && ($bits & 0x7) != 0x7} {
                return 0
            }
            if {(($bits >> 3) & 1) != ($bits & 1)} {
                set depends 1
            }
        }
        return $depends
    }
    set command_gates {}
    set merged_gates {}
    dict for {name inverted} $update_copies {
        if {![info exists b_loads($name)]} {
            continue
        }
        foreach load $b_loads($name) {
            lassign $load inst pin
            lassign [cell_model $b_master($inst)] sequential inputs compiled
            if {$sequential || [llength $compiled] != 2} {
                continue
            }
            set pins [dict create {*}$b_pins($inst)]
            foreach other $inputs {
                if {$other eq $pin || ![dict exists $pins $other] || ![dict exists $command_copies [dict get $pins $other]]} {
                    continue
                }
                set other_inverted [dict get $command_copies [dict get $pins $other]]
                if {[llength $inputs] == 2} {
                    set update_bits [expr {$inverted ? 0x00ff : 0xff00}]
                    set command_bits [expr {$other_inverted ? 0x0f0f : 0xf0f0}]
                    set bits [cell_value $b_master($inst) [list $pin $update_bits $other $command_bits]]
                    set output [dict get $pins [lindex $compiled 0]]
                    if {$bits == 0xf000} {
                        lappend command_gates [list $inst $output 0]
                        continue
                    } elseif {$bits == 0x0fff} {
                        lappend command_gates [list $inst $output 1]
                        continue
                    }
                }
                if {![through_and $b_master($inst) $pin $inverted $other $other_inverted]} {
                    fail "$inst reads both flops of the learn command, not through their AND"
                }
                lappend merged_gates [list $inst $pin $inverted $other $other_inverted]
            }
        }
    }
    set command_gates [lsort -unique $command_gates]
    set merged_gates [lsort -unique $merged_gates]
    if {[llength $command_gates] == 0} {
        fail "no gate gives the learn command alone"
    }
    lassign [lindex $command_gates 0] command_gate command_name command_inverted
    foreach gate $command_gates {
        lassign $gate inst net inverted
        puts "metal_eco: learn command on $net from $inst, [expr {$inverted ? {inverted} : {true}}]"
    }
    foreach gate $merged_gates {
        puts "metal_eco: learn command merged into [lindex $gate 0], at [lindex $gate 1] and [lindex $gate 3]"
    }

    # the learn unit's flops and reset
    set phase0_net [q_net {u_learn.phase_q[0]}]
    set phase1_net [q_net {u_learn.phase_q[1]}]
    set phase0_flop [$block findInst [register_instance {u_learn.phase_q[0]}]]
    set reset_net [[$phase0_flop findITerm RESET_B] getNet]
    if {$reset_net eq "NULL"} {
        fail "u_learn.phase_q[0] has no reset net"
    }

    # copies of the post-processing phase: two-input gates on copies of
    # both phase flops that give phase 0 and not phase 1, or its inverse
    set phase1_copies [copies_of $phase1_net]
    set post_tree [dict create]
    dict for {name inverted} [copies_of $phase0_net] {
        foreach load $b_loads($name) {
            lassign $load inst pin
            lassign [cell_model $b_master($inst)] sequential inputs compiled
            set pins [dict create {*}$b_pins($inst)]
            set other [lindex [lsearch -all -inline -not -exact $inputs $pin] 0]
            if {$sequential || [llength $inputs] != 2 || [llength $compiled] != 2 ||
                ![dict exists $pins $other] || ![dict exists $phase1_copies [dict get $pins $other]] ||
                ![dict exists $pins [lindex $compiled 0]]} {
                continue
            }
            set bits [cell_value $b_master($inst) [list $pin [expr {$inverted ? 0x00ff : 0xff00}] \
                $other [expr {[dict get $phase1_copies [dict get $pins $other]] ? 0x0f0f : 0xf0f0}]]]
            if {$bits == 0x0f00 || $bits == 0xf0ff} {
                dict for {copy copy_inverted} [copies_of [$block findNet [dict get $pins [lindex $compiled 0]]]] {
                    dict set post_tree $copy [expr {$copy_inverted ^ ($bits == 0xf0ff)}]
                }
            }
        }
    }

    # The patch changes the command only where it aborts the learn. The take
    # flops keep the command itself, so each load of the command gates'
    # repeater trees, and each merged gate, is sorted by the registers that
    # its logic reaches. The change takes the pins whose whole fan-out is on
    # the abort path: a load, or a repeater's input where every load behind
    # it aborts. The tree holds each net's polarity against the command.
    set take_flops [lmap register {u_learn.take_waiting_q u_learn.arm_current_q} {register_instance $register}]
    set command_tree [dict create]
    foreach gate $command_gates {
        dict for {net inverted} [copies_of [$block findNet [lindex $gate 1]]] {
            dict set command_tree $net [expr {$inverted ^ [lindex $gate 2]}]
        }
    }
    proc reached_registers {start} {
        set found {}
        set seen [dict create $start 1]
        set queue [list $start]
        while {[llength $queue] > 0} {
            set inst [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set outputs [dict keys [lindex [cell_model $::b_master($inst)] 2]]
            foreach {pin net} $::b_pins($inst) {
                if {$pin ni $outputs} {
                    continue
                }
                if {[llength [[$::block findNet $net] getBTerms]] > 0} {
                    lappend found "port $net"
                }
                if {![info exists ::b_loads($net)]} {
                    continue
                }
                foreach load $::b_loads($net) {
                    set next [lindex $load 0]
                    if {[dict exists $seen $next]} {
                        continue
                    }
                    dict set seen $next 1
                    if {[lindex [cell_model $::b_master($next)] 0]} {
                        lappend found $next
                    } else {
                        lappend queue $next
                    }
                }
            }
        }
        return [lsort -unique $found]
    }
    proc load_class {inst} {
        if {![info exists ::load_classes($inst)]} {
            set registers [reached_registers $inst]
            set take [llength [lmap register $registers {if {$register ni $::take_flops} continue; set register}]]
            set other [expr {[llength $registers] - $take}]
            if {$take > 0 && $other > 0} {
                fail "command load $inst reaches the take flops and $other other registers or ports"
            }
            if {$take + $other == 0} {
                fail "command load $inst reaches no register"
            }
            set ::load_classes($inst) [expr {$take > 0 ? "take" : "abort"}]
        }
        return $::load_classes($inst)
    }
    proc repeater_net {inst} {
        if {![single_input $::b_master($inst)]} {
            return ""
        }
        set pins [dict create {*}$::b_pins($inst)]
        set output [lindex [cell_model $::b_master($inst)] 2 0]
        if {[dict exists $pins $output] && [dict exists $::command_tree [dict get $pins $output]]} {
            return [dict get $pins $output]
        }
        return ""
    }
    proc net_classes {net} {
        set classes {}
        foreach load $::b_loads($net) {
            set next [repeater_net [lindex $load 0]]
            if {$next eq ""} {
                lappend classes [load_class [lindex $load 0]]
            } else {
                lappend classes {*}[net_classes $next]
            }
        }
        return [lsort -unique $classes]
    }
    proc abort_points {net} {
        set points {}
        foreach load $::b_loads($net) {
            lassign $load inst pin
            set next [repeater_net $inst]
            set classes [expr {$next eq "" ? [load_class $inst] : [net_classes $next]}]
            if {$classes eq "abort"} {
                lappend points [list $inst $pin $net]
            } elseif {"abort" in $classes} {
                lappend points {*}[abort_points $next]
            }
        }
        return $points
    }
    set abort_points {}
    foreach gate $command_gates {
        lappend abort_points {*}[abort_points [lindex $gate 1]]
    }

    # Each rewired pin takes the new command in the polarity of its net. A
    # merged gate on the abort path, which reads the AND of the two flops,
    # reads the AND of the arm and of the phase outside post-processing
    # instead: the arm at its update flop's pin, the phase at the other.
    set point_insts [dict create]
    set rewired {}
    foreach point $abort_points {
        lassign $point inst pin net
        set target [expr {[dict get $command_tree $net] ? "learn_command_n" : "learn_command"}]
        dict lappend point_insts $target [$block findInst $inst]
        lappend rewired [list [[$block findInst $inst] findITerm $pin] $target]
    }
    foreach gate $merged_gates {
        lassign $gate inst update_pin update_inverted other_pin other_inverted
        if {[load_class $inst] eq "abort"} {
            set arm [expr {$update_inverted ? "learn_arm_seen_n" : "learn_arm_seen"}]
            set phase [expr {$other_inverted ? "learn_post" : "learn_post_n"}]
            dict lappend point_insts $arm [$block findInst $inst]
            dict lappend point_insts $phase [$block findInst $inst]
            lappend rewired [list [[$block findInst $inst] findITerm $update_pin] $arm] \
                [list [[$block findInst $inst] findITerm $other_pin] $phase]
        }
    }
    if {[llength $rewired] == 0} {
        fail "no load of the learn command is on the abort path"
    }
    set take_loads [lsort [lmap inst [array names load_classes] {if {$load_classes($inst) ne "take"} continue; set inst}]]
    if {[llength $take_loads] == 0} {
        fail "no load of the learn command reaches the take flops"
    }
    puts "metal_eco: [llength $rewired] pins on the abort path rewired: [lmap point $rewired {string cat [[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName] { } [lindex $point 1]}]"
    puts "metal_eco: command loads kept for the take flops: $take_loads"

    # Spares. A spare gate has every input on a tie cell and drives nothing;
    # a spare flop has D on a tie cell and its output goes at most to one
    # scan input.
    set spares [tied_spares]

    # A spare's output has never been routed to, and base wires on met1 and
    # met2 over it can leave the router no access point. Such spares are left
    # out, so that no net is routed again that the change does not
    # reconnect. An access point is a met1 track on the output's li1 shape,
    # at a met2 track or the shape's middle, where a via stack up to met2 and
    # its spacing clear every other net and the rails.
    set coarse [to_dbu 100.0]
    set fine [to_dbu 5.0]
    set coarse_cells [dict create]
    foreach spare $spares {
        lassign [$spare getLocation] x y
        dict set coarse_cells "[expr {$x / $coarse}] [expr {$y / $coarse}]" 1
    }
    proc near_spares {box} {
        for {set gx [expr {[$box xMin] / $::coarse - 1}]} {$gx <= [$box xMax] / $::coarse + 1} {incr gx} {
            for {set gy [expr {[$box yMin] / $::coarse - 1}]} {$gy <= [$box yMax] / $::coarse + 1} {incr gy} {
                if {[dict exists $::coarse_cells "$gx $gy"]} {
                    return 1
                }
            }
        }
        return 0
    }
    set obstacles [dict create]
    proc add_obstacle {layer net x1 y1 x2 y2} {
        if {$layer ni {met1 met2}} {
            return
        }
        for {set gx [expr {$x1 / $::fine}]} {$gx <= $x2 / $::fine} {incr gx} {
            for {set gy [expr {$y1 / $::fine}]} {$gy <= $y2 / $::fine} {incr gy} {
                dict lappend ::obstacles "$gx $gy" [list $layer $net $x1 $y1 $x2 $y2]
            }
        }
    }
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || ![near_spares [$net getTermBBox]]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                add_obstacle [[$shape getTechLayer] getName] $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                add_obstacle [[$box getTechLayer] getName] $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
        }
    }
    set met2_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer met2]] getGridX]]
    set met1_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer met1]] getGridY]]
    proc tracks_within {tracks low high} {
        set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks $low])}]
        set found {}
        for {} {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
            if {[lindex $tracks $index] >= $low} {
                lappend found [lindex $tracks $index]
            }
        }
        return $found
    }
    set keep_out [dict create met1 [list [to_dbu 0.30] [to_dbu 0.27]] met2 [list [to_dbu 0.27] [to_dbu 0.30]]]
    set rail_clearance [to_dbu 0.5]
    set escape [to_dbu 1.5]
    set track_clearance [to_dbu 0.21]
    proc clear {layer nets x1 y1 x2 y2} {
        for {set gx [expr {$x1 / $::fine}]} {$gx <= $x2 / $::fine} {incr gx} {
            for {set gy [expr {$y1 / $::fine}]} {$gy <= $y2 / $::fine} {incr gy} {
                if {![dict exists $::obstacles "$gx $gy"]} {
                    continue
                }
                foreach obstacle [dict get $::obstacles "$gx $gy"] {
                    lassign $obstacle obstacle_layer net ox1 oy1 ox2 oy2
                    if {$obstacle_layer eq $layer && $net ni $nets && $ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                        return 0
                    }
                }
            }
        }
        return 1
    }
    proc via_clear {layer nets x y} {
        lassign [dict get $::keep_out $layer] mx my
        return [clear $layer $nets [expr {$x - $mx}] [expr {$y - $my}] [expr {$x + $mx}] [expr {$y + $my}]]
    }
    # the via up from li1, then met2 at the same place or along its met1
    # track to a met2 track close by
    proc point_open {inst nets x y} {
        set cell [$inst getBBox]
        if {$y - [$cell yMin] < $::rail_clearance || [$cell yMax] - $y < $::rail_clearance || ![via_clear met1 $nets $x $y]} {
            return 0
        }
        if {[via_clear met2 $nets $x $y]} {
            return 1
        }
        foreach other [tracks_within $::met2_tracks [expr {$x - $::escape}] [expr {$x + $::escape}]] {
            if {[via_clear met1 $nets $other $y] && [via_clear met2 $nets $other $y] &&
                [clear met1 $nets [expr {min($x, $other)}] [expr {$y - $::track_clearance}] [expr {max($x, $other)}] [expr {$y + $::track_clearance}]]} {
                return 1
            }
        }
        return 0
    }
    proc open_points {iterm} {
        set inst [$iterm getInst]
        set nets [lmap other [$inst getITerms] {$other getNet}]
        set count 0
        foreach {layer rect} [concat {*}[$iterm getGeometries]] {
            if {[$layer getName] ne "li1"} {
                continue
            }
            set margin [to_dbu 0.085]
            set xs [tracks_within $::met2_tracks [expr {[$rect xMin] + $margin}] [expr {[$rect xMax] - $margin}]]
            lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
            foreach y [tracks_within $::met1_tracks [expr {[$rect yMin] + $margin}] [expr {[$rect yMax] - $margin}]] {
                foreach x [lsort -unique $xs] {
                    incr count [point_open $inst $nets $x $y]
                }
            }
        }
        return $count
    }
    set blocked {}
    foreach spare $spares {
        set output [$spare findITerm [lindex [cell_model [[$spare getMaster] getName]] 2 0]]
        if {[open_points $output] == 0} {
            lappend blocked $spare
        }
    }
    set spares [lmap spare $spares {if {$spare in $blocked} continue; set spare}]
    puts "metal_eco: [llength $blocked] spare gates left out, with no open access point on their output: [lmap spare $blocked {$spare getName}]"

    proc tied {net} {
        if {$net eq "NULL" || ![info exists ::b_driver([$net getName])]} {
            return 0
        }
        set driver [lindex $::b_driver([$net getName]) 0]
        return [expr {$driver ne "" && $::b_master($driver) eq $::tie_master}]
    }
    # A spare flop serves only on the learn unit's own clock, through clock
    # buffers alone: one on the fabric clock or behind a clock gate would
    # not take the arm when the learn unit does.
    proc clock_source {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
                return ""
            }
            set net [[$driver findITerm A] getNet]
        }
        return ""
    }
    set learn_clock [clock_source $phase0_flop]
    if {$learn_clock eq ""} {
        fail "the learn unit's clock comes from no port through buffers"
    }
    set spare_flops {}
    foreach inst [$block getInsts] {
        set d [$inst findITerm D]
        set q [$inst findITerm Q]
        if {$d eq "NULL" || $q eq "NULL" || ![lindex [cell_model [[$inst getMaster] getName]] 0] || ![tied [$d getNet]]} {
            continue
        }
        set loads {}
        if {[$q getNet] ne "NULL"} {
            foreach iterm [[$q getNet] getITerms] {
                if {$iterm ne $q} {
                    lappend loads [[$iterm getMTerm] getName]
                }
            }
        }
        if {([llength $loads] == 0 || $loads eq "SCD") && [clock_source $inst] eq $learn_clock} {
            lappend spare_flops $inst
        }
    }
    puts "metal_eco: [llength $spares] spare gates and [llength $spare_flops] spare flops"

    proc place_of {inst} {
        return [$inst getLocation]
    }
    proc distance {first second} {
        lassign [place_of $first] x1 y1
        lassign [place_of $second] x2 y2
        return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    proc mean_place {insts} {
        set xs [lmap inst $insts {lindex [place_of $inst] 0}]
        set ys [lmap inst $insts {lindex [place_of $inst] 1}]
        return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    proc driver_inst {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }

    # the wait flop: the spare flop nearest the phase flops and the command
    set phase1_flop [$block findInst [register_instance {u_learn.phase_q[1]}]]
    lassign [mean_place [list $phase0_flop $phase1_flop [$block findInst $command_gate]]] x y
    set flop ""
    foreach inst $spare_flops {
        lassign [place_of $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$flop eq "" || $d < $best} {
            set flop $inst
            set best $d
        }
    }
    if {$flop eq ""} {
        fail "the base has no spare flop"
    }

    # Mappings of the change. Each gate is a function of one to three nets
    # (x, y, z); any spare that gives the function with its inputs on those
    # nets or on tie cells may take it. @command and @command_n are copies
    # of the learn command and of its inverse, @post of the post-processing
    # phase, @wait the spare flop's output. The early mappings take the
    # command through two gates to either polarity, as the command is late
    # and the phase and wait flops are not. The phase flops are weak and far
    # from the islands: a copy of the phase test spares them the load.
    set base_gates {
        learn_arm_wait_n {~$x} {@wait}
        learn_arm_seen {~($x & $y)} {@command_n learn_arm_wait_n}
        learn_phase1_n {~$x} {@phase1}
        learn_post_n {~($x & $y)} {@phase0 learn_phase1_n}
        learn_arm_seen_n {~$x} {learn_arm_seen}
        learn_arm_wait_next {~($x | $y)} {learn_arm_seen_n learn_post_n}
    }
    set early_gates {
        learn_phase1_n {~$x} {@phase1}
        learn_post_n {~($x & $y)} {@phase0 learn_phase1_n}
        learn_arm_seen_n {~($x | $y)} {@command @wait}
        learn_arm_wait_next {~($x | $y)} {learn_arm_seen_n learn_post_n}
        learn_command_n {($x & $y) | $z} {@phase0 learn_phase1_n learn_arm_seen_n}
        learn_command {~$x & $y} {learn_arm_seen_n learn_post_n}
    }
    set early_post_gates {
        learn_arm_seen_n {~($x | $y)} {@command @wait}
        learn_arm_wait_next {~$x & $y} {learn_arm_seen_n @post}
        learn_command {~($x | $y)} {learn_arm_seen_n @post}
        learn_command_n {$x | $y} {learn_arm_seen_n @post}
    }
    set mappings [list \
        nand [concat $base_gates {learn_command_n {~($x & $y)} {learn_arm_seen learn_post_n}}] \
        mux [concat $base_gates {learn_command_n {$x | ~$y} {learn_arm_seen_n learn_post_n}}] \
        early $early_gates]
    if {[dict size $post_tree] > 0} {
        lappend mappings early_post $early_post_gates
    }

    # A net that the rewired pins want and a mapping lacks is the inverse of
    # its complement, and a gate that feeds nothing is left out.
    proc complete_mapping {gates} {
        set complements {learn_command learn_command_n learn_arm_seen learn_arm_seen_n learn_post learn_post_n}
        set names [concat [lmap {name function inputs} $gates {set name}] [dict keys $::aliases]]
        foreach target [dict keys $::point_insts] {
            if {$target in $names} {
                continue
            }
            set index [lsearch -exact $complements $target]
            set complement [lindex $complements [expr {$index ^ 1}]]
            if {$complement ni $names} {
                return ""
            }
            lappend gates $target {~$x} [list $complement]
            lappend names $target
        }
        set needed [concat [dict keys $::point_insts] learn_arm_wait_next]
        set count 0
        while {$count != [llength $needed]} {
            set count [llength $needed]
            foreach {name function inputs} $gates {
                if {$name in $needed} {
                    lappend needed {*}$inputs
                }
            }
            set needed [lsort -unique $needed]
        }
        set kept {}
        foreach {name function inputs} $gates {
            if {$name in $needed && ![dict exists $::aliases $name]} {
                lappend kept $name $function $inputs
            }
        }
        return $kept
    }
    # The copy of each polarity nearest the rewired pins, or an inverter. A
    # rewired pin that wants the phase takes a copy of it where there is one.
    set ends [dict create]
    lassign [mean_place [concat {*}[dict values $point_insts]]] px py
    foreach {tree polarity end} [list $command_tree 0 @command $command_tree 1 @command_n $post_tree 0 @post $post_tree 1 @post_n] {
        set best ""
        dict for {name inverted} $tree {
            set driver [driver_inst [$block findNet $name]]
            if {$inverted != $polarity || $driver eq ""} {
                continue
            }
            lassign [place_of $driver] dx dy
            set d [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $d < [lindex $best 1]} {
                set best [list $name $d]
            }
        }
        if {$best ne ""} {
            dict set ends $end [$block findNet [lindex $best 0]]
        }
    }
    set mappings [lmap {name gates} $mappings {
        if {![dict exists $ends @command_n] && [string match *@command_n* $gates]} {
            set gates [concat {learn_command_inverse {~$x} {@command}} [string map {@command_n learn_command_inverse} $gates]]
        }
        if {![dict exists $ends @command] && [regexp {@command\M} $gates]} {
            set gates [concat {learn_command_copy {~$x} {@command_n}} [regsub -all {@command\M} $gates learn_command_copy]]
        }
        if {![dict exists $ends @post] && [regexp {@post\M} $gates]} {
            set gates [concat {learn_post_copy {~$x} {@post_n}} [regsub -all {@post\M} $gates learn_post_copy]]
        }
        list $name $gates
    }]
    set aliases [dict create]
    foreach {end target} {@post learn_post @post_n learn_post_n} {
        if {[dict exists $ends $end] && [dict exists $point_insts $target]} {
            dict set aliases $target 1
            dict set ends $target [dict get $ends $end]
        }
    }
    set mappings [concat {*}[lmap {name gates} [concat {*}$mappings] {list $name [complete_mapping $gates]}]]
    dict set ends @phase0 $phase0_net
    dict set ends @phase1 $phase1_net

    # ties: the nearest tie cell's output of the wanted level
    set tie_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_master} {
            lappend tie_cells $inst
        }
    }
    proc nearest_tie {level x y} {
        set best ""
        foreach inst $::tie_cells {
            lassign [place_of $inst] tx ty
            set d [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $d < [lindex $best 1]} {
                set best [list $inst $d]
            }
        }
        return [list [lindex $best 0] [expr {$level ? "HI" : "LO"}]]
    }

    # Input assignments of a spare for a function, fewest ties first: each
    # input takes x, y, z, 0 or 1.
    proc spare_match {master function width} {
        lassign [cell_model $master] sequential inputs compiled
        if {$sequential || [llength $compiled] != 2} {
            return ""
        }
        set x 0xff00
        set y 0xf0f0
        set z 0xcccc
        set wanted [expr "($function) & 0xffff"]
        set choices [lrange {x y z} 0 [expr {$width - 1}]]
        lappend choices 0 1
        set count [llength $inputs]
        set best ""
        for {set code 0} {$code < [expr {[llength $choices] ** $count}]} {incr code} {
            set assignment {}
            set values {}
            set rest $code
            set ties 0
            foreach input $inputs {
                set choice [lindex $choices [expr {$rest % [llength $choices]}]]
                set rest [expr {$rest / [llength $choices]}]
                lappend assignment $input $choice
                switch $choice {
                    x {lappend values $input $x}
                    y {lappend values $input $y}
                    z {lappend values $input $z}
                    0 {lappend values $input 0; incr ties}
                    1 {lappend values $input 0xffff; incr ties}
                }
            }
            set used [lsort -unique [lmap {input choice} $assignment {set choice}]]
            if {[llength [lsearch -all -inline $used {[xyz]}]] != $width} {
                continue
            }
            if {[cell_value $master $values] == $wanted && ($best eq "" || $ties < [lindex $best 1])} {
                set best [list $assignment $ties]
            }
        }
        return [lindex $best 0]
    }

    # A spare with more inputs than its gate costs this much more per extra
    # input, so that a NAND or NOR is not spent as an inverter while an
    # inverter stands near.
    set spare_input_penalty [to_dbu 25.0]

    # Gates take spares in order, each the nearest free one that fits to the
    # cells already known on its nets: the drivers of its inputs and, for
    # the command and the flop's input, their loads.
    proc assign_mapping {gates} {
        set taken {}
        set chosen [dict create]
        set total 0
        foreach {name function inputs} $gates {
            set anchors {}
            foreach input $inputs {
                if {[dict exists $::ends $input]} {
                    lappend anchors [driver_inst [dict get $::ends $input]]
                } elseif {$input eq "@wait"} {
                    lappend anchors $::flop
                } else {
                    lappend anchors [lindex [dict get $chosen $input] 0]
                }
            }
            if {[dict exists $::point_insts $name]} {
                lappend anchors {*}[dict get $::point_insts $name]
            }
            if {$name eq "learn_arm_wait_next"} {
                lappend anchors $::flop
            }
            lassign [mean_place $anchors] x y
            set best ""
            foreach spare $::spares {
                if {$spare in $taken} {
                    continue
                }
                set master [[$spare getMaster] getName]
                if {![info exists ::spare_matches($master,$function,[llength $inputs])]} {
                    set ::spare_matches($master,$function,[llength $inputs]) [spare_match $master $function [llength $inputs]]
                }
                set assignment $::spare_matches($master,$function,[llength $inputs])
                if {$assignment eq ""} {
                    continue
                }
                lassign [place_of $spare] sx sy
                set d [expr {abs($sx - $x) + abs($sy - $y)
                    + $::spare_input_penalty * ([llength [lindex [cell_model $master] 1]] - [llength $inputs])}]
                if {$best eq "" || $d < [lindex $best 1]} {
                    set best [list $spare $d $assignment]
                }
            }
            if {$best eq ""} {
                return ""
            }
            lappend taken [lindex $best 0]
            dict set chosen $name [list [lindex $best 0] [lindex $best 2] $inputs]
            set total [expr {$total + [lindex $best 1]}]
        }
        return [list $total $chosen]
    }
    set plans {}
    foreach {mapping gates} $mappings {
        if {[llength $gates] == 0} {
            puts "metal_eco: mapping $mapping gives none of the rewired pins' nets"
            continue
        }
        set result [assign_mapping $gates]
        if {$result eq ""} {
            puts "metal_eco: mapping $mapping finds too few spares"
            continue
        }
        puts [format "metal_eco: mapping %s, cost %.1f um: %s" $mapping [um [lindex $result 0]] \
            [join [lmap {name entry} [lindex $result 1] {string cat $name "=" [[lindex $entry 0] getName]}]]]
        lappend plans [list $mapping {*}$result]
    }
    if {[llength $plans] == 0} {
        fail "no mapping of the change fits the spares"
    }

    # connections before the change
    proc net_pins {net} {
        return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before_nets [$net getName] [net_pins $net]
        }
    }
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # every connection made is logged, so that a trial can be taken back
    set undo {}
    set created {}
    proc attach {iterm net} {
        set inst [$iterm getInst]
        lappend ::undo [list connect $iterm [$iterm getNet]]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $old_kept
        }
        $iterm connect $net
        $net setDoNotTouch $kept
        $inst setDoNotTouch $inst_kept
    }
    proc new_net {name} {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            fail "net $name is in the base already"
        }
        set net [odb::dbNet_create $::block $name]
        lappend ::created $net
        return $net
    }
    proc tie_net {level inst} {
        lassign [nearest_tie $level {*}[place_of $inst]] tie pin
        set iterm [$tie findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            attach $iterm [new_net "[$tie getName]_[string tolower $pin]"]
        }
        return [$iterm getNet]
    }
    proc take_back {} {
        foreach entry [lreverse $::undo] {
            lassign $entry kind object value
            if {$kind eq "dont_touch"} {
                $object setDoNotTouch $value
                continue
            }
            set inst [$object getInst]
            set inst_kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach net [list [$object getNet] $value] {
                if {$net ne "NULL"} {
                    dict set kept $net [$net isDoNotTouch]
                    $net setDoNotTouch 0
                }
            }
            $object disconnect
            if {$value ne "NULL"} {
                $object connect $value
            }
            dict for {net net_kept} $kept {
                $net setDoNotTouch $net_kept
            }
            $inst setDoNotTouch $inst_kept
        }
        foreach net $::created {
            odb::dbNet_destroy $net
        }
        set ::undo {}
        set ::created {}
    }

    # the wait flop's output and the gates' nets; gives the spares' old
    # output nets
    set base_ends $ends
    proc wire_plan {chosen} {
        set ::ends $::base_ends
        set wait_iterm [$::flop findITerm Q]
        if {[$wait_iterm getNet] eq "NULL"} {
            attach $wait_iterm [new_net learn_arm_wait]
        }
        dict set ::ends @wait [$wait_iterm getNet]
        dict for {name entry} $chosen {
            dict set ::ends $name [new_net $name]
        }
        foreach inst [list $::flop {*}[lmap {name entry} $chosen {lindex $entry 0}]] {
            lappend ::undo [list dont_touch $inst [$inst isDoNotTouch]]
            $inst setDoNotTouch 0
        }
        set emptied {}
        dict for {name entry} $chosen {
            lassign $entry spare assignment inputs
            foreach {pin choice} $assignment {
                switch $choice {
                    x {set net [dict get $::ends [lindex $inputs 0]]}
                    y {set net [dict get $::ends [lindex $inputs 1]]}
                    z {set net [dict get $::ends [lindex $inputs 2]]}
                    default {set net [tie_net $choice $spare]}
                }
                attach [$spare findITerm $pin] $net
            }
            set output [$spare findITerm [lindex [cell_model [[$spare getMaster] getName]] 2 0]]
            if {[$output getNet] ne "NULL"} {
                lappend emptied [$output getNet]
            }
            attach $output [dict get $::ends $name]
        }
        foreach point $::rewired {
            lassign $point iterm target
            attach $iterm [dict get $::ends $target]
        }
        attach [$::flop findITerm D] [dict get $::ends learn_arm_wait_next]
        attach [$::flop findITerm RESET_B] $::reset_net
        return $emptied
    }

    # Each mapping is timed on the placement's wire estimates, by the worst
    # setup slack of the paths through the rewired cells and into the wait
    # flop. The best is taken, and the shorter on equal slack.
    proc change_slack {} {
        estimate_parasitics -placement
        set pins [list [get_pins [$::flop getName]/D]]
        foreach point $::rewired {
            set inst [[lindex $point 0] getInst]
            foreach output [dict keys [lindex [cell_model [[$inst getMaster] getName]] 2]] {
                lappend pins [get_pins [$inst getName]/$output]
            }
        }
        set slack ""
        foreach pin $pins {
            foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
                set path_slack [get_property $path slack]
                if {$slack eq "" || $path_slack < $slack} {
                    set slack $path_slack
                }
            }
        }
        return $slack
    }
    # The worst slew against its limit on the nets of the change. A mapping
    # must keep the margin that the timing rounds keep (18%), as the
    # sign-off's extraction reads higher than the estimates.
    set slew_share 0.82
    proc slew_share {chosen} {
        set nets {}
        foreach inst [list $::flop {*}[lmap {name entry} $chosen {lindex $entry 0}]] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        foreach point $::rewired {
            lappend nets [[[lindex $point 0] getNet] getName]
        }
        set worst 0.0
        foreach name [lsort -unique $nets] {
            tee -variable text -quiet [list report_check_types -max_slew -net $name -max_count 1 -digits 4]
            foreach {line limit slew} [regexp -all -inline -line {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(} $text] {
                if {$limit > 0 && $slew / $limit > $worst} {
                    set worst [expr {$slew / $limit}]
                }
            }
        }
        return $worst
    }
    puts [format "metal_eco: before the change, %.3f ns through the rewired cells" [change_slack]]
    set best ""
    foreach plan $plans {
        lassign $plan mapping total chosen
        wire_plan $chosen
        set slack [change_slack]
        set share [slew_share $chosen]
        take_back
        set fits [expr {$share <= $slew_share}]
        puts [format "metal_eco: mapping %s, %.3f ns through the rewired cells, worst slew %.0f%% of its limit" \
            $mapping $slack [expr {100.0 * $share}]]
        if {$best eq "" || $fits > [lindex $best 0] || ($fits == [lindex $best 0] &&
            ($slack > [lindex $best 1] + 0.001 || ($slack > [lindex $best 1] - 0.001 && $total < [lindex $best 3])))} {
            set best [list $fits $slack {*}$plan]
        }
    }
    lassign $best fits slack mapping total chosen
    if {!$fits} {
        puts "metal_eco: no mapping keeps the slew margin"
    }
    puts "metal_eco: mapping $mapping taken"
    set emptied [wire_plan $chosen]
    foreach net $emptied {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set wait_iterm [$flop findITerm Q]

    # the change checked by its truth table on the cells as connected
    proc net_bits {net} {
        set name [$net getName]
        if {[info exists ::known($name)]} {
            return $::known($name)
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "net $name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::tie_master} {
            return [expr {[[$driver getMTerm] getName] eq "HI" ? 0xffff : 0}]
        }
        if {[lsearch -exact $::used $inst] < 0} {
            fail "net $name comes from [$inst getName], outside the change"
        }
        set values {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend values [[$iterm getMTerm] getName] [net_bits [$iterm getNet]]
            }
        }
        set ::known($name) [expr {[cell_value $master $values] & 0xffff}]
        return $::known($name)
    }
    set used [lmap {name entry} $chosen {lindex $entry 0}]
    dict for {name inverted} $command_tree {
        set known($name) [expr {$inverted ? (~$command & 0xffff) : $command}]
    }
    set known([[$wait_iterm getNet] getName]) $wait
    set known([$phase0_net getName]) $phase0
    set known([$phase1_net getName]) $phase1
    set in_post [expr {$phase0 & ~$phase1 & 0xffff}]
    dict for {name inverted} $post_tree {
        set known($name) [expr {$inverted ? (~$in_post & 0xffff) : $in_post}]
    }
    set arm_seen [expr {$command | $wait}]
    set effective [expr {$arm_seen & ~$in_post & 0xffff}]
    set wanted_next [expr {$arm_seen & $in_post}]
    set next_bits [net_bits [[$flop findITerm D] getNet]]
    set wrong {}
    foreach point $rewired {
        lassign $point iterm target
        set bits [net_bits [$iterm getNet]]
        set wanted [dict get [dict create learn_command $effective learn_arm_seen $arm_seen learn_post $in_post \
            learn_command_n [expr {~$effective & 0xffff}] learn_arm_seen_n [expr {~$arm_seen & 0xffff}] \
            learn_post_n [expr {~$in_post & 0xffff}]] $target]
        puts [format "metal_eco: truth table at %s/%s %04x (wanted %04x)" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $bits $wanted]
        if {$bits != $wanted} {
            lappend wrong $point
        }
    }
    puts [format "metal_eco: truth table of the wait flop's input %04x (wanted %04x)" $next_bits $wanted_next]
    if {[llength $wrong] > 0 || $next_bits != $wanted_next} {
        fail "the rewired spares do not give the patched function"
    }
    if {[[$flop findITerm RESET_B] getNet] ne $reset_net} {
        fail "the wait flop is not on the learn unit's reset"
    }

    # spares used, and their distance to each cell they connect to
    set report [open [file join $reports metal_spares.rpt] w]
    puts $report "mapping $mapping"
    puts $report "command $command_name from $command_gate [expr {$command_inverted ? {inverted} : {true}}]"
    foreach point $rewired {
        lassign $point iterm target
        puts $report "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $target"
    }
    foreach inst $take_loads {
        puts $report "kept on the command $inst"
    }
    foreach {name inst} [concat [list learn_arm_wait $flop] [concat {*}[lmap {name entry} $chosen {list $name [lindex $entry 0]}]]] {
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [[$cell getMaster] getName] ne $tie_master} {
                    lappend neighbours [format "%s/%s %.1f" [$cell getName] [[$other getMTerm] getName] [um [distance $inst $cell]]]
                }
            }
        }
        set line [format "spare %s %s at %.2f %.2f for %s: %s" [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap value [place_of $inst] {um $value}] $name [join [lsort -unique $neighbours] ", "]]
        puts $report $line
        puts "metal_eco: $line"
    }

    # Nets whose pins changed, with every pin before and after the change.
    # Their wires stay in the patched DEF: the next step takes off the parts
    # that the change must route again.
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    set channel [open [file join $patch_dir changed_nets.txt] w]
    puts $channel "# nets whose pins the metal change moved, and their pins as kept, lost or new, written by flow/metal_eco.tcl"
    foreach net $changed {
        set name [$net getName]
        puts $channel "net $name"
        puts $report "changed $name"
        set before {}
        if {[dict exists $before_nets $name]} {
            set before [dict get $before_nets $name]
        }
        set after [net_pins $net]
        foreach pin [lsort -unique [concat $before $after]] {
            set state [expr {$pin ni $after ? "lost" : ($pin ni $before ? "new" : "kept")}]
            set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
            puts $channel [format "pin %s %s %s %d %d %d %d" $state {*}$pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    close $channel
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr moved
        }
    }
    if {$moved > 0 || [dict size $before_cells] != [llength [$block getInsts]]} {
        fail "the change added, moved or resized $moved cells"
    }
    puts $report "nets_changed [llength $changed]"
    close $report
    puts "metal_eco: [llength $changed] nets changed"
    write_def [file join $patch_dir tmu.def]
    write_db [file join $patch_dir tmu.odb]
    exit 0
}

# The changed nets are routed in a session of their own from the patched
# DEF, in which every other signal net is special and its wires special
# wires: the router then can neither move nor rip up any other wire. The
# router's incremental mode on the database rerouted neighbours and clock
# nets on met4 as well. A changed net with wires on the frozen layers keeps
# them: only its parts that the change reaches are routed, each as a net of
# its own whose pins are the part's pins and the landings of its frozen vias.
if {$step eq "route"} {
    read_physical_libraries
    read_def [file join $patch_dir tmu_parts.def]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set routed [dict create]
    set parts [dict create]
    set landings [dict create]
    foreach line [read_list [file join $patch_dir parts.txt]] {
        set fields [split $line]
        switch [lindex $fields 0] {
            whole {
                set name [lindex $fields 1]
                if {[$block findNet $name] eq "NULL"} {
                    fail "changed net $name is not in the patched DEF"
                }
                dict set routed $name 1
            }
            part {
                lassign [lrange $fields 1 2] part name
                if {[$block findNet $name] eq "NULL"} {
                    fail "changed net $name is not in the patched DEF"
                }
                odb::dbNet_create $block $part
                dict set routed $part 1
                dict set parts $part $name
            }
            pin {
                lassign [lrange $fields 1 3] part inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    fail "pin $inst_name $pin of $part is not in the patched DEF"
                }
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect [$block findNet $part]
            }
            landing {
                lassign [lrange $fields 1 5] part via_name x y layer
                set via [$block findVia $via_name]
                if {$via eq "NULL"} {
                    set via [$tech findVia $via_name]
                }
                set box ""
                if {$via ne "NULL"} {
                    foreach via_box [$via getBoxes] {
                        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer} {
                            set box $via_box
                        }
                    }
                }
                if {$box eq ""} {
                    fail "landing $via_name of $part has no shape on $layer"
                }
                set bterm [odb::dbBTerm_create [$block findNet $part] "${part}_landing_[dict size $landings]"]
                $bterm setIoType INOUT
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                $bpin setPlacementStatus FIRM
                dict set landings "[dict get $parts $part] $x $y" $bterm
            }
        }
    }

    # the held nets, the parts' landing vias left out
    proc shape_origin {shape via} {
        return [list [expr {[$shape xMin] - [[$via getBBox] xMin]}] [expr {[$shape yMin] - [[$via getBBox] yMin]}]]
    }
    set held 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        $net setSpecial
        incr held
        if {$wire eq "NULL"} {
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
                lassign [shape_origin $shape $via] x y
                if {![dict exists $landings "[$net getName] $x $y"]} {
                    odb::dbSBox_create $special $via $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    set channel [open [file join $route_dir routed_nets.txt] w]
    puts $channel "# nets that the route session changed, written by flow/metal_eco.tcl"
    foreach name [lsort -unique [concat [lmap name [dict keys $routed] {if {[dict exists $parts $name]} continue; set name}] [dict values $parts]]] {
        puts $channel $name
    }
    close $channel
    puts "metal_eco: $held nets held as special wires, [dict size $routed] to route, [dict size $parts] of them parts of [llength [lsort -unique [dict values $parts]]] nets"
    set_routing_layers -signal $metal_layers -clock $metal_layers
    global_route -allow_congestion
    detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
        -output_drc [file join $reports metal_route_drc.rpt] -verbose 1
    set violations [count_violations [file join $reports metal_route_drc.rpt]]
    puts "metal_eco: $violations routing violations in the route session"

    # the held nets' special wires go before the DEF is written, as some are
    # odd in both directions, and only the routed nets are taken from it
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
            $net clearSpecial
        }
    }
    write_def [file join $route_dir tmu.def]
    exit 0
}

# The spliced DEF, with the base's wires on every other net, is read back
# and checked, and the final views are written from it.
if {$step eq "final"} {
    set fast_lib $::env(FAST_LIB)
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib
    read_physical_libraries
    read_def [file join $route_dir spliced.def]
    set ::clock_tree_built 1
    read_constraints
    set_layers
    set drc_file [file join $reports metal_drc.rpt]
    detailed_route -check_only -output_drc $drc_file
    set violations [count_violations $drc_file]
    set antenna_nets [check_antennas -report_file [file join $reports metal_antenna.rpt]]
    check_placement -verbose -report_file_name [file join $reports metal_check.rpt]
    write_db [file join $final_dir tmu.odb]
    write_def [file join $final_dir tmu.def]
    write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]
    puts "metal_eco: $violations routing violations, $antenna_nets nets with antenna violations"
    if {$violations > 0} {
        fail "$violations routing violations; see $drc_file"
    }
    if {$antenna_nets > 0} {
        fail "$antenna_nets nets break the antenna rules; see [file join $reports metal_antenna.rpt]"
    }
    exit 0
}

fail "unknown step $step"
