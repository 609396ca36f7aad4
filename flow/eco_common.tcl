# Every net gets a signature: its value under the same random patterns on
# ports, register and macro outputs. Patterns are wide, so that a rare
# function such as a 7-input AND is told from a constant.
set pattern_bits 16384
set mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(20261223)}
set held_low {scan_en test_mode}
set clock_pins {CLK CLK_N GATE_N clk0 clk1}
interp recursionlimit {} 20000

# cell models: pins from the LEF, functions from the slow Liberty
proc cell_model {master} {
    if {[info exists ::models($master)]} {
        return $::models($master)
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        fail "cell $master is in no LEF"
    }
    set inputs {}
    set outputs {}
    foreach mterm [$db_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    set sequential [$db_master isBlock]
    set functions [dict create]
    if {!$sequential} {
        set cell [lindex [get_lib_cells */$master] 0]
        foreach name $outputs {
            set function [get_property [get_lib_pins -of_objects $cell -filter "name == $name"] function]
            if {$function eq "" || [regexp {IQ|M0} $function]} {
                set sequential 1
            }
            dict set functions $name $function
        }
    }
    set compiled {}
    foreach name $outputs {
        if {$sequential} {
            lappend compiled $name ""
            continue
        }
        lappend compiled $name [compile_function [dict get $functions $name]]
    }
    set ::models($master) [list $sequential $inputs $compiled]
    return $::models($master)
}

# a Liberty function as a Tcl expression over the array value(PIN)
proc compile_function {function} {
    set text [string map {! ~ * & + |} $function]
    set text [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$value(\1)}]
    if {$text eq "1"} {
        set text -1
    }
    return "($text) & \$::mask"
}

proc source_value {key} {
    if {![info exists ::source_values($key)]} {
        set value 0
        for {set bits 0} {$bits < $::pattern_bits} {incr bits 30} {
            set value [expr {($value << 30) | int(rand() * 1073741824)}]
        }
        set ::source_values($key) [expr {$value & $::mask}]
    }
    return $::source_values($key)
}

# value of a net in design d (e: ECO netlist, b: base database), with the
# depth of its driver from the sources
proc net_value {d net} {
    upvar #0 ${d}_value values
    if {[info exists values($net)]} {
        return $values($net)
    }
    upvar #0 ${d}_driver drivers ${d}_master masters ${d}_pins pins ${d}_depth depths
    if {![info exists drivers($net)]} {
        set values($net) 0
        set depths($net) 0
        return 0
    }
    lassign $drivers($net) inst pin
    if {$inst eq ""} {
        set values($net) [expr {$pin in $::held_low ? 0 : [source_value $pin]}]
        set depths($net) 0
        return $values($net)
    }
    lassign [cell_model $masters($inst)] sequential inputs compiled
    if {$sequential} {
        if {[info exists ::source_values($d:$inst/$pin)]} {
            set values($net) $::source_values($d:$inst/$pin)
        } else {
            set values($net) [source_value $inst/$pin]
        }
        set depths($net) 0
        return $values($net)
    }
    set depth 0
    foreach {input input_net} $pins($inst) {
        if {$input in $inputs} {
            set value($input) [net_value $d $input_net]
            set depth [expr {max($depth, $depths($input_net))}]
        }
    }
    foreach input $inputs {
        if {![info exists value($input)]} {
            set value($input) 0
        }
    }
    set values($net) [expr [dict get $compiled $pin]]
    set depths($net) [expr {$depth + 1}]
    return $values($net)
}

# names as the database holds them: escaped brackets in escaped identifiers
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

# A register by the name that the RTL gives it: synthesis adds a suffix of
# the cell kind ($_DFF_P_ and the like) that a description leaves off.
proc register_name {inst} {
    return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $inst] ""]
}

# ECO netlist, as e_port, e_master, e_pins, e_driver and e_loads
proc read_eco_netlist {path} {
    global e_port e_master e_pins e_driver e_loads
    set channel [open $path r]
    set inst ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low port]} {
            if {$high eq ""} {
                set e_port($port) $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    set e_port($port\[$bit\]) $direction
                }
            }
        } elseif {[regexp {^\s+(sky130\S+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
            set inst [db_name $name]
            set e_master($inst) $master
            set e_pins($inst) {}
        } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            set net [string trim $net]
            if {[regexp {^\{(.*)\}$} $net -> bits]} {
                set bits [lmap bit [split $bits ,] {string trim $bit}]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    lappend e_pins($inst) $pin\[$index\] [db_name $bit]
                }
            } elseif {$net ne ""} {
                lappend e_pins($inst) $pin [db_name $net]
            }
        } elseif {[regexp {^\s*\);} $line]} {
            set inst ""
        }
    }
    close $channel
    foreach {port direction} [array get e_port] {
        if {$direction eq "input"} {
            set e_driver($port) [list "" $port]
        }
    }
    foreach inst [array names e_master] {
        set model [cell_model $e_master($inst)]
        foreach {pin net} $e_pins($inst) {
            if {[dict exists [lindex $model 2] $pin]} {
                set e_driver($net) [list $inst $pin]
            } else {
                lappend e_loads($net) [list $inst $pin]
            }
        }
    }
}

# base database, as b_master, b_pins, b_driver and b_loads
proc read_base_database {} {
    global b_master b_pins b_driver b_loads
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set b_master($name) [$master getName]
        set b_pins($name) {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            lappend b_pins($name) $pin [$net getName]
            if {[$iterm isOutputSignal]} {
                set b_driver([$net getName]) [list $name $pin]
            } else {
                lappend b_loads([$net getName]) [list $name $pin]
            }
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set b_driver([$net getName]) [list "" [$bterm getName]]
        }
    }
}

# A register whose RTL name is kept can still change the suffix that synthesis
# gives its cell, as when it no longer holds its value on an enable. Such a
# register of the ECO netlist takes its base name, so that it counts as the
# base register, where both cells are of one family (drive strength and the
# scan twin apart).
proc match_renamed_registers {} {
    global e_master e_pins e_driver e_loads b_master
    set pattern {\$_[A-Z0-9]+_(P|N)[A-Z0-9]*_$}
    foreach inst [array names b_master] {
        if {[regsub $pattern $inst "" root]} {
            lappend base_names($root) $inst
        }
    }
    set renamed 0
    foreach inst [array names e_master] {
        if {[info exists b_master($inst)] || ![regsub $pattern $inst "" root]} {
            continue
        }
        if {![info exists base_names($root)] || [llength $base_names($root)] != 1} {
            continue
        }
        set base [lindex $base_names($root) 0]
        if {[info exists e_master($base)]} {
            continue
        }
        regsub {^sky130_fd_sc_hd__s?(df[a-z]+)_[0-9]+$} $e_master($inst) {\1} e_family
        regsub {^sky130_fd_sc_hd__s?(df[a-z]+)_[0-9]+$} $b_master($base) {\1} b_family
        if {$e_family ne $b_family} {
            continue
        }
        set e_master($base) $e_master($inst)
        set e_pins($base) $e_pins($inst)
        unset e_master($inst) e_pins($inst)
        foreach {pin net} $e_pins($base) {
            if {[info exists e_driver($net)] && [lindex $e_driver($net) 0] eq $inst} {
                set e_driver($net) [list $base $pin]
            }
            if {[info exists e_loads($net)]} {
                set e_loads($net) [lmap load $e_loads($net) {
                    expr {[lindex $load 0] eq $inst ? [list $base [lindex $load 1]] : $load}
                }]
            }
        }
        incr renamed
    }
    return $renamed
}

# compare points: register and macro inputs, gate enables and output ports
# but the scan outputs, which only the layout has
proc compare_points {d} {
    upvar #0 ${d}_master masters ${d}_pins pins
    set points {}
    foreach inst [array names masters] {
        lassign [cell_model $masters($inst)] sequential inputs
        if {!$sequential} {
            continue
        }
        foreach {pin net} $pins($inst) {
            if {$pin in $inputs && $pin ni $::clock_pins && $pin ni {SCD SCE}} {
                lappend points $inst/$pin $net
            }
        }
    }
    if {$d eq "e"} {
        foreach {port direction} [array get ::e_port] {
            if {$direction eq "output" && ![string match scan_out* $port]} {
                lappend points $port $port
            }
        }
    } else {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend points [$bterm getName] [[$bterm getNet] getName]
            }
        }
    }
    return $points
}
# base fan-out of a net down to the compare points, levelled
proc base_fanout {net} {
    set seen [dict create $net 1]
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach from $frontier {
            if {![info exists ::b_loads($from)]} {
                continue
            }
            foreach load $::b_loads($from) {
                lassign $load inst pin
                lassign [cell_model $::b_master($inst)] sequential
                if {$sequential} {
                    continue
                }
                foreach {output output_net} $::b_pins($inst) {
                    if {[dict exists [lindex [cell_model $::b_master($inst)] 2] $output] && ![dict exists $seen $output_net]} {
                        dict set seen $output_net 1
                        lappend next $output_net
                    }
                }
            }
        }
        set frontier $next
    }
    set levelled {}
    foreach fanout [dict keys $seen] {
        if {$fanout ne $net} {
            lappend levelled [list $::b_depth($fanout) $fanout]
        }
    }
    return [lmap entry [lsort -integer -index 0 $levelled] {lindex $entry 1}]
}

# Functions of the base by description: each is a small cone over register,
# macro and port outputs under their RTL names, in function_sources,
# function_gates and functions (flow/eco_functions.tcl).
proc description_value {id} {
    if {[info exists ::description_values($id)]} {
        return $::description_values($id)
    }
    if {[dict exists $::function_sources $id]} {
        set source [dict get $::function_sources $id]
        if {[regexp {^(.*)/([^/]+)$} $source -> cell pin]} {
            set pins [dict create {*}$::b_pins([register_instance $cell])]
            if {![dict exists $pins $pin]} {
                fail "$cell has nothing on pin $pin"
            }
            set value [net_value b [dict get $pins $pin]]
        } else {
            if {[[ord::get_db_block] findBTerm $source] eq "NULL"} {
                fail "the base has no port $source"
            }
            set value [expr {$source in $::held_low ? 0 : [source_value $source]}]
        }
    } else {
        set expression [dict get $::function_gates $id]
        foreach input [regexp -all -inline {\m[sn][0-9]+\M} $expression] {
            set inputs($input) [description_value $input]
        }
        set value [expr "([regsub -all {\m([sn][0-9]+)\M} $expression {$inputs(\1)}]) & \$::mask"]
    }
    set ::description_values($id) $value
    return $value
}

proc register_instance {name} {
    if {![info exists ::register_instances]} {
        foreach inst [array names ::b_master] {
            set ::register_instances([register_name $inst]) $inst
        }
    }
    if {![info exists ::register_instances($name)]} {
        fail "the base has no register or macro $name"
    }
    return $::register_instances($name)
}

proc function_value {name} {
    if {![dict exists $::functions $name]} {
        fail "no description of the base function $name"
    }
    return [description_value [dict get $::functions $name]]
}

# Every signal net of the base that carries a function, as {net polarity}:
# pos where it equals the function, neg where it is the complement.
proc function_copies {name} {
    if {![info exists ::b_by_signature]} {
        foreach net [array names ::b_driver] {
            if {[[[ord::get_db_block] findNet $net] getSigType] eq "SIGNAL"} {
                lappend ::b_by_signature([net_value b $net]) $net
            }
        }
    }
    set value [function_value $name]
    if {$value == 0 || $value == $::mask} {
        fail "the description of the base function $name is constant"
    }
    set copies {}
    foreach polarity {pos neg} signature [list $value [expr {~$value & $::mask}]] {
        if {[info exists ::b_by_signature($signature)]} {
            foreach net [lsort $::b_by_signature($signature)] {
                lappend copies [list $net $polarity]
            }
        }
    }
    if {[llength $copies] == 0} {
        fail "no base net carries the function $name or its complement"
    }
    return $copies
}

# clock source of a net, through buffers and inverters, with its polarity
proc clock_source {d net} {
    upvar #0 ${d}_driver drivers ${d}_master masters ${d}_pins pins
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists drivers($net)]} {
            return ""
        }
        lassign $drivers($net) inst pin
        if {$inst eq ""} {
            return [list $pin $inverted]
        }
        lassign [cell_model $masters($inst)] sequential inputs
        if {$sequential || [llength $inputs] != 1} {
            return [list $inst $inverted]
        }
        if {[regexp {__(inv|clkinv)} $masters($inst)]} {
            set inverted [expr {!$inverted}]
        }
        set net [dict get $pins($inst) [lindex $inputs 0]]
    }
    return ""
}
proc falling {master} {
    return [regexp {_(df|sdf)[a-z]*n_[0-9]+$} $master]
}

# spares: cells whose every input hangs on a tie cell and that drive nothing
proc tied_spares {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] eq $::tie_master} {
            continue
        }
        set inputs 0
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs
                if {$net eq "NULL" || ![info exists ::b_driver([$net getName])]} {
                    set tied 0
                    continue
                }
                set driver [lindex $::b_driver([$net getName]) 0]
                if {$driver eq "" || $::b_master($driver) ne $::tie_master} {
                    set tied 0
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set tied 0
            }
        }
        if {$tied && $inputs > 0} {
            lappend spares $inst
        }
    }
    return $spares
}

proc same_function {first second} {
    return [expr {[lrange [cell_model $first] 1 2] eq [lrange [cell_model $second] 1 2]}]
}

# The nearest free spare of a new cell's function within reach of (x, y)
# takes the cell's connections, and the cell goes. Gives the spare, or ""
# where none is in reach.
proc take_spare {inst x y reach} {
    set master [[$inst getMaster] getName]
    set best ""
    foreach spare $::spares {
        if {$spare in $::used_spares || ![same_function $master [[$spare getMaster] getName]]} {
            continue
        }
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $spare $distance]
        }
    }
    if {$best eq ""} {
        return ""
    }
    set spare [lindex $best 0]
    lappend ::used_spares $spare
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$spare findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    return $spare
}

# The list of base cells and nets that the change left as they were, for the
# timing ECO rounds that follow it: a cell that keeps its name and master,
# and a net that keeps its pins and whose cells are all such cells.
proc write_held_list {path before_cells before_nets} {
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel "# base cells and nets that the functional ECO left unchanged"
    set kept [dict create]
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $::fill_masters} {
            # fill is taken out and put back by every round
            continue
        }
        if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq $master} {
            dict set kept $name 1
            puts $channel "cell $name"
            incr cells
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $before_nets $name]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {$pins ne [dict get $before_nets $name]} {
            continue
        }
        set all_kept 1
        foreach pin $pins {
            if {![dict exists $kept [lindex $pin 0]]} {
                set all_kept 0
                break
            }
        }
        if {$all_kept} {
            puts $channel "net $name"
            incr nets
        }
    }
    close $channel
    puts "held list: $cells base cells and $nets base nets left unchanged, in $path"
}
