source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
set base_chains $::env(BASE_CHAINS)
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $build_dir final tmu.odb]
set ::clock_tree_built 1
# the repair estimates the nets it changes with the values fitted to an
# extraction, and times the rest on the base's own extraction
set ::signal_wire_estimate fitted
read_constraints
set_layers
set_dont_use $dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir final tmu_$corner.spef]
}
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $eco_dir reports]
file mkdir $reports [file join $eco_dir final] [file join $eco_dir patch]
source [file join $flow_dir eco_common.tcl]
source [file join $flow_dir eco_functions.tcl]
source [file join $flow_dir hold_clock_wires.tcl]

# The change is mapped by hand onto functions of the base. An input written
# @name takes a base net that carries the function name of
# flow/eco_functions.tcl, found by its signature under random patterns, so
# that the script names no net of the base and runs on a base built again.

# column_stage1[10:3] inputs, from the bank index and row registers and the
# grant terms of the base. Bits 10..4 add the carry eco_column_n11 of bit 3 to
# the bits' own terms (n16, n21, n28, n32, n37, n42, of which n21, n32 and
# n42 are inverted). A net's name differs from every cell's, as a netlist
# cannot give a wire and an instance one name. The carry comes last, after a long base path, so that
# each bit takes it once, as the select of a mux between its sum without and
# with it; the propagate terms q5..q8 come from the bits' terms alone. As a
# carry chain through bits 4..10 the logic missed setup by 0.681 ns at ss in
# run r12, nine gates and four repair buffers behind the carry.
set column_gates {
    eco_column_g0 o22ai_1 {A1 @column_term_0 A2 @column_term_1 B1 @column_term_2 B2 @column_term_3 Y eco_column_n0}
    eco_column_g1 a21oi_1 {A1 @column_term_4 A2 @column_term_5 B1 eco_column_n0 Y eco_column_n1}
    eco_column_g2 o21ai_1 {A1 @column_term_6 A2 @column_term_7 B1 eco_column_n1 Y eco_column_n2}
    eco_column_g3 a22o_1 {A1 @column_term_8 A2 {@u_front.u_window_streams.bank_row[0]} B1 @column_term_9 B2 {@u_front.u_window_streams.pending_row[0]} X eco_column_n3}
    eco_column_g4 nand2_1 {A @column_term_10 B {@u_front.u_window_streams.bank_row[0]} Y eco_column_n4}
    eco_column_g5 o21ai_1 {A1 @column_term_10 A2 @column_term_11 B1 eco_column_n4 Y eco_column_n5}
    eco_column_g6 a22oi_1 {A1 @column_term_12 A2 eco_column_n3 B1 eco_column_n5 B2 @column_term_5 Y eco_column_n6}
    eco_column_g7 nor2_1 {A @column_term_11 B @column_term_13 Y eco_column_n7}
    eco_column_g8 a21oi_1 {A1 {@u_front.u_window_streams.bank_row[32]} A2 @column_term_13 B1 eco_column_n7 Y eco_column_n8}
    eco_column_g9 o2bb2a_1 {A1_N @column_term_14 A2_N @column_term_15 B1 eco_column_n8 B2 @column_term_3 X eco_column_n9}
    eco_column_g10 nand2_1 {A eco_column_n6 B eco_column_n9 Y eco_column_n10}
    eco_column_g11 nor2_1 {A eco_column_n10 B eco_column_n2 Y eco_column_n11}
    eco_column_g12 a21o_1 {A1 eco_column_n2 A2 eco_column_n10 B1 eco_column_n11 X eco_column_n12}
    eco_column_g13 inv_1 {A @column_term_16 Y eco_column_n13}
    eco_column_g14 o22ai_1 {A1 eco_column_n13 A2 @column_term_1 B1 @column_term_17 B2 @column_term_3 Y eco_column_n14}
    eco_column_g15 a21oi_1 {A1 @column_term_18 A2 @column_term_12 B1 eco_column_n14 Y eco_column_n15}
    eco_column_g16 a21boi_1 {A1 @column_term_19 A2 @column_term_5 B1_N eco_column_n15 Y eco_column_n16}
    eco_column_g19 a22o_1 {A1 @column_term_20 A2 {@u_front.u_window_streams.bank_index[7]} B1 {@u_front.u_window_streams.bank_index[13]} B2 @column_term_13 X eco_column_n19}
    eco_column_g20 a22o_1 {A1 eco_column_n19 A2 @column_term_21 B1 @column_term_22 B2 @column_term_15 X eco_column_n20}
    eco_column_g21 a221o_1 {A1 @column_term_23 A2 @column_term_5 B1 @column_term_24 B2 @column_term_12 C1 eco_column_n20 X eco_column_n21}
    eco_column_g24 a22o_1 {A1 @column_term_20 A2 {@u_front.u_window_streams.bank_index[8]} B1 {@u_front.u_window_streams.bank_index[14]} B2 @column_term_13 X eco_column_n24}
    eco_column_g25 a22o_1 {A1 @column_term_25 A2 {@u_front.u_window_streams.bank_index[14]} B1 @column_term_26 B2 {@u_front.u_window_streams.bank_index[20]} X eco_column_n25}
    eco_column_g26 a22oi_1 {A1 eco_column_n24 A2 @column_term_21 B1 eco_column_n25 B2 @column_term_15 Y eco_column_n26}
    eco_column_g27 nand2b_1 {A_N @column_term_27 B @column_term_5 Y eco_column_n27}
    eco_column_g28 o211a_1 {A1 @column_term_28 A2 @column_term_7 B1 eco_column_n26 C1 eco_column_n27 X eco_column_n28}
    eco_column_g31 a22o_1 {A1 @column_term_29 A2 @column_term_15 B1 @column_term_30 B2 @column_term_21 X eco_column_n31}
    eco_column_g32 a221o_1 {A1 @column_term_31 A2 @column_term_5 B1 @column_term_32 B2 @column_term_12 C1 eco_column_n31 X eco_column_n32}
    eco_column_g35 a2bb2oi_1 {A1_N @column_term_33 A2_N @column_term_3 B1 @column_term_34 B2 @column_term_15 Y eco_column_n35}
    eco_column_g36 o21ai_0 {A1 @column_term_7 A2 @column_term_35 B1 eco_column_n35 Y eco_column_n36}
    eco_column_g37 a21oi_1 {A1 @column_term_5 A2 @column_term_36 B1 eco_column_n36 Y eco_column_n37}
    eco_column_g40 o22a_1 {A1 @column_term_37 A2 @column_term_1 B1 @column_term_38 B2 @column_term_3 X eco_column_n40}
    eco_column_g41 o22a_1 {A1 @column_term_39 A2 @column_term_40 B1 @column_term_41 B2 @column_term_7 X eco_column_n41}
    eco_column_g42 nand2_1 {A eco_column_n40 B eco_column_n41 Y eco_column_n42}
    eco_column_q5 and2b_1 {A_N eco_column_n21 B eco_column_n16 X eco_column_nq5}
    eco_column_q6 and3b_1 {A_N eco_column_n21 B eco_column_n16 C eco_column_n28 X eco_column_nq6}
    eco_column_q7 and4bb_1 {A_N eco_column_n21 B_N eco_column_n32 C eco_column_n16 D eco_column_n28 X eco_column_nq7}
    eco_column_q8 and2_1 {A eco_column_nq7 B eco_column_n37 X eco_column_nq8}
    eco_column_b4 xnor2_1 {A eco_column_n16 B eco_column_n11 Y eco_column_nb4}
    eco_column_x5 xor2_1 {A eco_column_n21 B eco_column_n16 X eco_column_nx5}
    eco_column_b5 mux2_1 {A0 eco_column_n21 A1 eco_column_nx5 S eco_column_n11 X eco_column_nb5}
    eco_column_x6 xor2_1 {A eco_column_n28 B eco_column_nq5 X eco_column_nx6}
    eco_column_b6 mux2i_1 {A0 eco_column_n28 A1 eco_column_nx6 S eco_column_n11 Y eco_column_nb6}
    eco_column_x7 xor2_1 {A eco_column_n32 B eco_column_nq6 X eco_column_nx7}
    eco_column_b7 mux2_1 {A0 eco_column_n32 A1 eco_column_nx7 S eco_column_n11 X eco_column_nb7}
    eco_column_x8 xor2_1 {A eco_column_n37 B eco_column_nq7 X eco_column_nx8}
    eco_column_b8 mux2i_1 {A0 eco_column_n37 A1 eco_column_nx8 S eco_column_n11 Y eco_column_nb8}
    eco_column_x9 xor2_1 {A eco_column_n42 B eco_column_nq8 X eco_column_nx9}
    eco_column_b9 mux2_1 {A0 eco_column_n42 A1 eco_column_nx9 S eco_column_n11 X eco_column_nb9}
    eco_column_b10 and3b_1 {A_N eco_column_n42 B eco_column_n11 C eco_column_nq8 X eco_column_nb10}
}
set column_inputs {
    3 eco_column_n12 4 eco_column_nb4 5 eco_column_nb5 6 eco_column_nb6 7 eco_column_nb7 8 eco_column_nb8 9 eco_column_nb9 10 eco_column_nb10
}

# rows of the window select that take a word1 byte at a band edge
set edge_rows {}
for {set row 0} {$row < 16} {incr row} {
    lappend edge_rows $row [expr {$row % 8}] eco_left_edge
}
for {set row 48} {$row < 64} {incr row} {
    lappend edge_rows $row [expr {24 + $row % 8}] eco_right_edge
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc base_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "base net $name is not in the database"
    }
    return $net
}
proc new_net {name} {
    if {[set net [$::block findNet [escaped $name]]] ne "NULL"} {
        return $net
    }
    return [odb::dbNet_create $::block [escaped $name]]
}
proc new_cell {master name} {
    set db_master [$::db findMaster sky130_fd_sc_hd__$master]
    if {$db_master eq "NULL"} {
        fail "no master $master"
    }
    set inst [odb::dbInst_create $::block $db_master [escaped $name]]
    lappend ::new_cells $inst
    return $inst
}

# base functions, every copy of each found before the change
read_base_database

# A function that a base built again carries on no net of its own is made by
# one new gate from the two terms of its description's top OR, where both have
# copies: word1[31] on the base laid out afresh from the short-frames mend,
# whose synthesis folded it into its loads (run r20).
set made_functions [dict create]
set new_cells {}
proc signature_copies {value} {
    if {![info exists ::b_by_signature]} {
        foreach net [array names ::b_driver] {
            if {[[[ord::get_db_block] findNet $net] getSigType] eq "SIGNAL"} {
                lappend ::b_by_signature([net_value b $net]) $net
            }
        }
    }
    set copies {}
    foreach polarity {pos neg} signature [list $value [expr {~$value & $::mask}]] {
        if {[info exists ::b_by_signature($signature)]} {
            foreach net [lsort $::b_by_signature($signature)] {
                lappend copies [list $net $polarity]
            }
        }
    }
    return $copies
}
proc term_input {id} {
    set copies [signature_copies [description_value $id]]
    if {[llength $copies] == 0} {
        fail "no base net carries the term $id"
    }
    set nearest [lsort -integer -index 0 [lmap copy $copies {list $::b_depth([lindex $copy 0]) $copy}]]
    return [lindex $nearest 0 1]
}
proc made_function {name} {
    if {[dict exists $::made_functions $name]} {
        return [dict get $::made_functions $name]
    }
    if {[llength [signature_copies [function_value $name]]] > 0} {
        return ""
    }
    set expression [dict get $::function_gates [dict get $::functions $name]]
    if {![regexp {^\(([sn][0-9]+)\|([sn][0-9]+)\)$} $expression -> first second]} {
        fail "no base net carries the function $name, and its description is no OR of two terms"
    }
    lassign [term_input $first] first_net first_polarity
    lassign [term_input $second] second_net second_polarity
    set index [dict size $::made_functions]
    if {$first_polarity eq "neg" && $second_polarity eq "neg"} {
        set inst [new_cell nand2_1 eco_function_$index]
        [$inst findITerm A] connect [base_net $first_net]
        [$inst findITerm B] connect [base_net $second_net]
        set output Y
    } elseif {$first_polarity eq "pos" && $second_polarity eq "pos"} {
        set inst [new_cell or2_1 eco_function_$index]
        [$inst findITerm A] connect [base_net $first_net]
        [$inst findITerm B] connect [base_net $second_net]
        set output X
    } else {
        if {$first_polarity eq "neg"} {
            lassign [list $second_net $first_net] first_net second_net
        }
        set inst [new_cell or2b_1 eco_function_$index]
        [$inst findITerm A] connect [base_net $first_net]
        [$inst findITerm B_N] connect [base_net $second_net]
        set output X
    }
    set net [new_net eco_function_net_$index]
    [$inst findITerm $output] connect $net
    dict set ::made_functions $name $net
    puts "eco_direct: $name made by [[$inst getMaster] getName] from $first_net and $second_net"
    return $net
}
proc copies {name polarity} {
    set nets {}
    if {[made_function $name] ne ""} {
        return $nets
    }
    foreach copy [function_copies $name] {
        if {[lindex $copy 1] eq $polarity} {
            lappend nets [lindex $copy 0]
        }
    }
    return $nets
}
proc driver_place {net} {
    lassign $::b_driver($net) inst pin
    if {$inst eq ""} {
        set box [[$::block findBTerm $pin] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [[$::block findInst $inst] getLocation]
}

# Roots of a row function are its copies whose driver reads no other copy. A
# mux in front of a root's loads also covers the buffered and inverted
# copies behind it. The base may build a row bit more than once.
proc roots {name} {
    set copies [function_copies $name]
    set nets [lmap copy $copies {lindex $copy 0}]
    set found {}
    foreach copy $copies {
        set net [lindex $copy 0]
        set inst [lindex $::b_driver($net) 0]
        set derived 0
        if {$inst ne ""} {
            foreach {pin input} $::b_pins($inst) {
                if {$input ne $net && $input in $nets} {
                    set derived 1
                }
            }
        }
        if {!$derived && [info exists ::b_loads($net)]} {
            lappend found $copy
        }
    }
    return $found
}

# every function before any change, so that a missing one stops the script
# with the base untouched
foreach {name master pins} $column_gates {
    foreach {pin net} $pins {
        if {[string index $net 0] eq "@"} {
            function_copies [string range $net 1 end]
        }
    }
}
set row_roots [dict create]
foreach {row word edge} $edge_rows {
    if {[made_function word1\[$word\]] eq ""} {
        function_copies word1\[$word\]
    }
    dict set row_roots $row [roots row\[$row\]]
}

# side reads: synthesis may fold the last gate of a row into a consumer, or
# let a consumer read an input of that gate where the row implies it, and
# then no net that carries the row reaches the consumer. on the base of
# commit 207ef89 the queue 3 bypass reads both inputs of the and2 of row 6,
# and the queue 0 head mux the third input of the a21o of row 55. a gate that
# reads inputs of a root's driver, or copies of them, is a side read where
# every compare point behind it keeps its base value with those pins on the
# root.
set point_nets [dict create]
foreach {point net} [compare_points b] {
    dict set point_nets $net 1
}
set row_copies [dict create]
foreach {row word edge} $edge_rows {
    foreach copy [function_copies row\[$row\]] {
        dict set row_copies [lindex $copy 0] 1
    }
}
proc single_output {inst} {
    lassign [cell_model $::b_master($inst)] sequential inputs compiled
    set outputs [dict keys $compiled]
    if {$sequential || [llength $outputs] != 1 || ![dict exists $::b_pins($inst) [lindex $outputs 0]]} {
        return ""
    }
    return [dict get $::b_pins($inst) [lindex $outputs 0]]
}
proc fan_in {net} {
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending next]
        if {[dict exists $seen $next] || ![info exists ::b_driver($next)]} {
            continue
        }
        dict set seen $next 1
        set inst [lindex $::b_driver($next) 0]
        if {$inst ne "" && ![lindex [cell_model $::b_master($inst)] 0]} {
            foreach {pin input} $::b_pins($inst) {
                lappend pending $input
            }
        }
    }
    return $seen
}
# a same pin takes value, an inverse pin its complement
proc keeps_points {inst pins value} {
    set output [single_output $inst]
    set nets [concat [list $output] [base_fanout $output]]
    set points [lmap net $nets {expr {[dict exists $::point_nets $net] ? $net : [continue]}}]
    if {[llength $points] == 0} {
        return 0
    }
    set kept [dict create]
    foreach net $nets {
        dict set kept $net [list $::b_value($net) $::b_depth($net)]
    }
    foreach sense {same inverse} trial [list $value [expr {~$value & $::mask}]] {
        set ::b_value(eco_trial_$sense) $trial
        set ::b_depth(eco_trial_$sense) 0
    }
    set base_pins $::b_pins($inst)
    set trial_pins {}
    foreach {pin net} $base_pins {
        if {[dict exists $pins $pin]} {
            set net eco_trial_[dict get $pins $pin]
        }
        lappend trial_pins $pin $net
    }
    set ::b_pins($inst) $trial_pins
    foreach net $nets {
        unset ::b_value($net)
    }
    set same 1
    foreach net $points {
        if {[net_value b $net] != [lindex [dict get $kept $net] 0]} {
            set same 0
            break
        }
    }
    set ::b_pins($inst) $base_pins
    dict for {net entry} $kept {
        set ::b_value($net) [lindex $entry 0]
        set ::b_depth($net) [lindex $entry 1]
    }
    unset ::b_value(eco_trial_same) ::b_value(eco_trial_inverse) ::b_depth(eco_trial_same) ::b_depth(eco_trial_inverse)
    return $same
}
set side_reads [dict create]
foreach {row word edge} $edge_rows {
    foreach root [dict get $row_roots $row] {
        set name [lindex $root 0]
        set driver [lindex $b_driver($name) 0]
        set cone [fan_in $name]
        set terms [dict create]
        foreach {pin net} $b_pins($driver) {
            if {$net eq $name} {
                continue
            }
            foreach sense {same inverse} value [list $b_value($net) [expr {~$b_value($net) & $mask}]] {
                if {[info exists b_by_signature($value)]} {
                    foreach copy $b_by_signature($value) {
                        dict set terms $copy $sense
                    }
                }
            }
        }
        set readers [dict create]
        dict for {net sense} $terms {
            if {![info exists b_loads($net)]} {
                continue
            }
            foreach load $b_loads($net) {
                lassign $load inst pin
                set output [single_output $inst]
                if {$inst ne $driver && $output ne "" && ![dict exists $terms $output] && ![dict exists $cone $output]
                    && ![dict exists $row_copies $output]} {
                    dict set readers $inst $pin $sense
                }
            }
        }
        dict for {inst pins} $readers {
            foreach polarity {pos neg} value [list $b_value($name) [expr {~$b_value($name) & $mask}]] {
                if {[keeps_points $inst $pins $value]} {
                    dict lappend side_reads $name [list $inst $pins $polarity]
                    puts "eco_direct: $inst reads row $row through the inputs of [lindex $b_driver($name) 0] ([join [dict keys $pins]])"
                    break
                }
            }
        }
    }
}

# cells and connections before the change, the gates of made functions aside
set before_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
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
remove_fillers
global_route -start_incremental

# A base input first takes the copy of its function nearest the sources,
# until the new gates have places. A polarity that the base lacks comes from
# an inverter.
set function_inputs {}
set inverters [dict create]
proc connect_function {inst pin name polarity} {
    set iterm [$inst findITerm $pin]
    if {[set made [made_function $name]] ne "" && $polarity eq "pos"} {
        $iterm connect $made
        return
    }
    set nets [copies $name $polarity]
    if {[llength $nets] == 0} {
        set key [list $name $polarity]
        if {![dict exists $::inverters $key]} {
            set index [dict size $::inverters]
            set inverter [new_cell inv_1 eco_inverter_$index]
            connect_function $inverter A $name [expr {$polarity eq "pos" ? "neg" : "pos"}]
            [$inverter findITerm Y] connect [new_net eco_inverted_$index]
            dict set ::inverters $key [new_net eco_inverted_$index]
        }
        $iterm connect [dict get $::inverters $key]
        return
    }
    set nearest [lsort -integer -index 0 [lmap net $nets {list $::b_depth($net) $net}]]
    $iterm connect [base_net [lindex $nearest 0 1]]
    lappend ::function_inputs [list $inst $pin $name $polarity]
}

# column inputs
foreach {name master pins} $column_gates {
    set inst [new_cell $master $name]
    foreach {pin net} $pins {
        if {[string index $net 0] eq "@"} {
            connect_function $inst $pin [string range $net 1 end] pos
        } else {
            [$inst findITerm $pin] connect [new_net $net]
        }
    }
}

# column pipeline bits 10..3, as scan flops
set stem u_front.u_line_buffer.column_stage
set flops {}
foreach {bit input} $column_inputs {
    foreach stage {1 2 3} {
        set inst [new_cell sdfxtp_1 "$stem$stage\[$bit\]\$_DFF_P_"]
        set data [expr {$stage == 1 ? $input : "$stem[expr {$stage - 1}]\[$bit\]"}]
        [$inst findITerm D] connect [new_net $data]
        [$inst findITerm Q] connect [new_net "$stem$stage\[$bit\]"]
        lappend flops $inst
    }
}

# edge selects from column_stage3
proc column {bit} {
    return [new_net "${::stem}3\[$bit\]"]
}
set inst [new_cell buf_4 eco_left_edge_buffer]
[$inst findITerm A] connect [column 10]
[$inst findITerm X] connect [new_net eco_left_edge]
set inst [new_cell nand4_1 eco_right_edge_low_nand]
foreach pin {A B C D} bit {3 4 5 6} {
    [$inst findITerm $pin] connect [column $bit]
}
[$inst findITerm Y] connect [new_net eco_right_edge_low_n]
set inst [new_cell and4bb_1 eco_right_edge_high_and]
[$inst findITerm A_N] connect [column 10]
[$inst findITerm B_N] connect [new_net eco_right_edge_low_n]
[$inst findITerm C] connect [column 9]
[$inst findITerm D] connect [column 8]
[$inst findITerm X] connect [new_net eco_right_edge_high]
set inst [new_cell and2_4 eco_right_edge_and]
[$inst findITerm A] connect [new_net eco_right_edge_high]
[$inst findITerm B] connect [column 7]
[$inst findITerm X] connect [new_net eco_right_edge]

# row muxes: the mux takes every load and side read of a root of the row,
# and word1 in the root's polarity
set index 0
set side_connections {}
foreach {row word edge} $edge_rows {
    foreach root [dict get $row_roots $row] {
        lassign $root name polarity
        set net [base_net $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set output [new_net eco_row_${row}_$index]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$inst findITerm $pin] connect $output
        }
        set inst [new_cell mux2_1 eco_row_mux_${row}_$index]
        [$inst findITerm A0] connect $net
        connect_function $inst A1 word1\[$word\] $polarity
        [$inst findITerm S] connect [new_net $edge]
        [$inst findITerm X] connect $output
        if {[dict exists $side_reads $name]} {
            foreach read [dict get $side_reads $name] {
                lassign $read reader pins read_polarity
                dict for {pin sense} $pins {
                    set target $output
                    if {($sense eq "same") != ($read_polarity eq "pos")} {
                        if {![info exists inverted_rows($index)]} {
                            set inverter [new_cell inv_1 eco_row_inverter_${row}_$index]
                            [$inverter findITerm A] connect $output
                            set inverted_rows($index) [new_net eco_row_${row}_${index}_inverted]
                            [$inverter findITerm Y] connect $inverted_rows($index)
                        }
                        set target $inverted_rows($index)
                    }
                    set iterm [[$block findInst $reader] findITerm $pin]
                    $iterm disconnect
                    $iterm connect $target
                    lappend side_connections "$reader/$pin $row $name [$target getName]"
                }
            }
        }
        incr index
    }
}

# New cells start at the mean place of the placed cells they connect to, and
# only they move. Every other cell is locked while they are placed.
proc target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
proc place_at_targets {} {
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $::new_cells {
            if {[set spot [target $inst]] ne ""} {
                $inst setLocation {*}$spot
                $inst setPlacementStatus PLACED
            }
        }
    }
}
place_at_targets

# Of several copies of a function, an input takes the one whose driver is
# nearest its gate. A copy driven by a drive-0 cell counts only where every
# copy is: a held o21ai_0 that fed a column gate 600 um away took one more
# repair buffer in each timing round to the last, and still read 0.501 ns
# of slew at ss in the sign-off (run r15).
proc weak_driver {net} {
    lassign $::b_driver($net) inst pin
    return [expr {$inst ne "" && [regexp {_0$} $::b_master($inst)]}]
}
set chosen {}
foreach input $function_inputs {
    lassign $input inst pin name polarity
    lassign [$inst getLocation] x y
    set candidates [copies $name $polarity]
    set strong [lmap net $candidates {expr {[weak_driver $net] ? [continue] : $net}}]
    if {[llength $strong] > 0} {
        set candidates $strong
    }
    set ranked [lsort -integer -index 0 [lmap net $candidates {
        lassign [driver_place $net] driver_x driver_y
        list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net
    }]]
    set net [lindex $ranked 0 1]
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $net} {
        $iterm disconnect
        $iterm connect [base_net $net]
    }
    lappend chosen [list [$inst getName]/$pin $name $polarity $net [llength $ranked]]
}

# The new cells are placed again from the start: more passes would draw the
# column flops along the chain of new cells toward the row muxes.
foreach inst $new_cells {
    $inst setPlacementStatus NONE
}
place_at_targets

# A spare of the same function within reach takes a new gate's connections.
# The spare keeps its place and size. The column gates take none: they
# follow a long base path, and with spares up to 150 um from their targets
# the path from the late grant term to column_stage1[9] went through three
# spares and three repair buffers and missed setup by 0.33 ns at ss on the
# flow's extraction. Spares count only within 50 um of a gate's place: with
# the base's 150 um the new cells stood up to 166 um from their targets (run
# r13), and the islands leave one of each kind within 180 um of every cell.
set spare_reach 50.0
set spares [tied_spares]
set used_spares {}
set spare_for [dict create]
foreach inst $new_cells {
    if {[lindex [cell_model [[$inst getMaster] getName]] 0]} {
        continue
    }
    set name [$inst getName]
    if {[string match eco_column_* $name]} {
        continue
    }
    set spare [take_spare $inst {*}[$inst getLocation] [to_dbu $spare_reach]]
    if {$spare ne ""} {
        dict set spare_for $name [$spare getName]
        set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    }
}
puts "eco_direct: [llength $used_spares] of [llength $spares] spares used"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
connect_supplies
block_clock_met1
detailed_placement
unblock_clock_met1
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# clock: each new flop on the nearest reserve leaf with room
# room is the load, estimated as flow/cts.tcl does, that the leaf's own size
# drives in the level's delay by the tree's fit, at most the leaf limit. by
# the limit alone a clkbuf_4 leaf of two sinks took 12 flops and 0.077 pF.
set channel [open [file join $flow_dir cts.tcl] r]
set cts_script [read $channel]
close $channel
foreach variable {leaf_load_limit gate_load_limit wire_capacitance} {
    if {![regexp -line "^set $variable (.+)$" $cts_script -> value]} {
        fail "flow/cts.tcl sets no $variable"
    }
    set $variable [subst $value]
}
if {![regexp {\nset families \{\n(.*?)\n\}} $cts_script -> families]} {
    fail "flow/cts.tcl sets no families"
}
proc predicted_delay {family size load} {
    lassign [dict get $::families $family] intercept slope reference
    return [expr {$intercept + $slope * $reference / double($size) * $load}]
}
proc buffer_size {master} {
    if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size]} {
        return ""
    }
    return $size
}

set reserve_leaves {}
set channel [open [file join $build_dir reports eco_reserve_leaves.txt] r]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set leaf [$block findInst $line]
    if {$leaf eq "NULL" || [buffer_size [[$leaf getMaster] getName]] eq ""} {
        fail "reserve leaf $line is no clock buffer of the base"
    }
    lappend reserve_leaves $leaf
}
close $channel
if {[llength $reserve_leaves] == 0} {
    fail "no reserve leaf in [file join $build_dir reports eco_reserve_leaves.txt]"
}

proc clock_pin_point {iterm} {
    set port [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$port eq ""} {
        fail "no Liberty pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [um $x] [um $y] [get_property $port capacitance]]
}
proc points_load {points} {
    lassign [lindex $points 0] x0 y0
    set x1 $x0
    set y1 $y0
    set capacitance 0.0
    foreach point $points {
        lassign $point x y pin
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
        set capacitance [expr {$capacitance + $pin}]
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set length [expr {max($width + $height, sqrt([llength $points] * $width * $height) + ($width + $height) / 2.0)}]
    return [expr {$capacitance + $::wire_capacitance * $length}]
}
proc leaf_output {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "leaf [$leaf getName] drives nothing"
}
proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [clock_pin_point $iterm]
        }
    }
    return $points
}

# the level's delay, set by its heaviest groups at the tree's limits
set leaf_target 0.0
foreach family {buffer gate} limit [list $leaf_load_limit $gate_load_limit] {
    set largest [lindex [dict get $families $family] 3 1]
    set leaf_target [expr {max($leaf_target, [predicted_delay $family $largest $limit])}]
}
puts [format "eco_direct: leaf level at %.3f ns at ss by the tree's fit" $leaf_target]

set leaf_points [dict create]
set leaf_room [dict create]
foreach leaf $reserve_leaves {
    lassign [$leaf getLocation] x y
    dict set leaf_points [$leaf getName] [concat [list [list [um $x] [um $y] 0.0]] [sink_points [leaf_output $leaf]]]
    set size [buffer_size [[$leaf getMaster] getName]]
    lassign [dict get $families buffer] intercept slope reference
    dict set leaf_room [$leaf getName] [expr {min($leaf_load_limit, ($leaf_target - $intercept) * $size / ($slope * $reference))}]
}

# stage 1 first and stage 2, which moves most freely, last. flops with no
# leaf in reach go beside the nearest leaf with room for them, are
# legalized, and are taken again where they land: placed once, one landed
# 39 um off and took its leaf to 0.097 pF.
proc leaf_with_room {point beside} {
    lassign $point x y capacitance
    set ranked [lsort -real -index 0 [lmap leaf $::reserve_leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        list [expr {abs([um $leaf_x] - $x) + abs([um $leaf_y] - $y)}] $leaf
    }]]
    foreach entry $ranked {
        set leaf [lindex $entry 1]
        if {$beside} {
            lassign [$leaf getLocation] leaf_x leaf_y
            set point [list [um $leaf_x] [um $leaf_y] $capacitance]
        }
        set load [points_load [concat [dict get $::leaf_points [$leaf getName]] [list $point]]]
        if {$load <= [dict get $::leaf_room [$leaf getName]]} {
            return [list $leaf $point]
        }
    }
    return ""
}
set pending {}
foreach stage {1 3 2} {
    foreach flop $flops {
        if {[string match "$stem$stage*" [$flop getName]]} {
            lappend pending $flop
        }
    }
}
set leaf_of [dict create]
set moved {}
for {set pass 1} {[llength $pending] > 0} {incr pass} {
    set left {}
    foreach flop $pending {
        set found [leaf_with_room [clock_pin_point [$flop findITerm CLK]] 0]
        if {$found eq ""} {
            lappend left $flop
            continue
        }
        lassign $found leaf point
        dict lappend leaf_points [$leaf getName] $point
        set net [leaf_output $leaf]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$flop findITerm CLK] connect $net
        $net setDoNotTouch $kept
        dict set leaf_of [$flop getName] $leaf
    }
    if {[llength $left] == 0} {
        break
    }
    if {$pass == 3} {
        fail "no reserve leaf has room for [join [lmap flop $left {$flop getName}]]"
    }
    set kept_points $leaf_points
    foreach flop $left {
        set found [leaf_with_room [clock_pin_point [$flop findITerm CLK]] 1]
        if {$found eq ""} {
            fail "no reserve leaf has room for [$flop getName]"
        }
        lassign $found leaf point
        dict lappend leaf_points [$leaf getName] $point
        $flop setLocation {*}[$leaf getLocation]
    }
    set leaf_points $kept_points
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $left $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    block_clock_met1
    detailed_placement
    unblock_clock_met1
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved [lsort -unique [concat $moved $left]]
    set pending $left
}
puts "eco_direct: [llength $moved] new flops moved beside a leaf with room"

# every leaf that took a flop, again as placed
set clock_of [dict create]
set joined [dict create]
dict for {name leaf} $leaf_of {
    dict lappend joined [$leaf getName] $name
}
dict for {name members} $joined {
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    set load [points_load [concat [list [list [um $x] [um $y] 0.0]] [sink_points [leaf_output $leaf]]]]
    puts [format "eco_direct: %d new flops on %s, estimated load %.4f pF of %.4f" \
        [llength $members] $name $load [dict get $leaf_room $name]]
    if {$load > [dict get $leaf_room $name]} {
        fail "leaf $name is over its room once its new flops are placed"
    }
    foreach member $members {
        lassign [[$block findInst $member] getLocation] flop_x flop_y
        dict set clock_of $member [format "%s on %s, %.1f um from its driver, leaf load %.4f pF" \
            [[leaf_output $leaf] getName] $name [um [expr {abs($flop_x - $x) + abs($flop_y - $y)}]] $load]
    }
}

# Scan enable of the nearest base scan flop on the clock of the base's
# column_stage flops, each clock traced through buffers and inverters to
# its source.
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [list {*}[clock_source b [$net getName]] [falling [[$inst getMaster] getName]]]
}
set domain ""
foreach inst [$block getInsts] {
    if {[string match "${stem}*" [register_name [$inst getName]]] && [lsearch -exact $flops $inst] < 0} {
        set domain [flop_clock $inst]
        break
    }
}
if {$domain eq ""} {
    fail "no base flop of $stem to take the clock from"
}
set leaf_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [lsearch -exact $flops $inst] < 0 && [flop_clock $inst] eq $domain} {
        lappend leaf_flops $inst
    }
}
puts "eco_direct: [llength $leaf_flops] base scan flops on clock [lindex $domain 0]"
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach flop $flops {
    set nearest [lindex [lsort -integer -index 0 [lmap inst $leaf_flops {list [distance $inst $flop] $inst}]] 0 1]
    set net [[$nearest findITerm SCE] getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm SCE] connect $net
    $net setDoNotTouch $kept
}

# scan: the new flops go into the chain just ahead of column_stage1[0]
set head [$block findInst [register_instance "${stem}1\[0\]"]]
set previous [[$head findITerm SCD] getNet]
[$head findITerm SCD] disconnect
foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
}
[$head findITerm SCD] connect $previous
set chain_lines {}
set channel [open $base_chains r]
while {[gets $channel line] >= 0} {
    lappend chain_lines $line
}
close $channel
set at [lsearch -exact $chain_lines "  [$head getName]"]
if {$at < 0} {
    fail "[$head getName] is in no scan chain"
}
for {set k $at} {$k >= 0} {incr k -1} {
    if {[regexp {^(chain\s+\d+\s+\S+\s+\S+\s+)(\d+)(\s.*)$} [lindex $chain_lines $k] -> start length rest]} {
        lset chain_lines $k "$start[expr {$length + [llength $flops]}]$rest"
        break
    }
    if {[string match segment* [lindex $chain_lines $k]]} {
        fail "[$head getName] sits in a segment"
    }
}
set chain_lines [linsert $chain_lines $at {*}[lmap flop $flops {string cat "  " [$flop getName]}]]
set channel [open [file join $eco_dir scan_chains.txt] w]
puts $channel "# scan chains written by flow/eco_direct.tcl from $base_chains"
foreach line $chain_lines {
    if {![string match "#*" $line]} {
        puts $channel $line
    }
}
close $channel


# timing of the new logic
# The column logic follows a long base path and missed setup by 1.6 ns at ss
# as mapped. Base cells and every net that no new cell touches are held, so
# that only the new logic and the nets into it change.
set new_names [dict create]
set touched [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [concat $new_cells $used_spares] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
# The repair legalizes what it sizes, and it had moved two used spares by a
# site (run r12), so the base cells are locked in place as well.
set held_cells {}
set held_places {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_places $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# Slew and load of the new nets first: the new flops stand up to 211 um from
# their targets where the base leaves no room, and their nets read up to 3.6 ns
# of slew and 243 fF on a flop's output at ss (run r12).
foreach {port value} $held_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 20 -cap_margin 20
foreach {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
}
set eco_setup_margin 0.1
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_gate_cloning -skip_cell_moves
report_worst_slack -max
report_checks -scenes slow -path_delay max -through [get_nets eco_column_nb10] -format end
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach inst $held_places {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# the changed netlist against the ECO netlist at every compare point, by
# signature, before routing. the right edge select is true in one random
# pattern of 256, and a missed side read of row 55 showed in one of 16384,
# so the points are compared again with column_stage3 held at each edge.
read_eco_netlist $::env(ECO_NETLIST)
foreach name {b_master b_pins b_driver b_loads b_value b_depth} {
    unset -nocomplain ::$name
}
read_base_database
puts "eco_direct: [match_renamed_registers] registers of the ECO netlist take their base names"
set changed_points [dict create {*}[compare_points b]]
set differing {}
foreach {state bits} {"" {} _left {10 1} _right {10 0 9 1 8 1 7 1 6 1 5 1 4 1 3 1}} {
    foreach design {b e} {
        if {$state ne ""} {
            upvar #0 ${design}_driver $design${state}_driver ${design}_master $design${state}_master \
                ${design}_pins $design${state}_pins
        }
        foreach {bit value} $bits {
            set flop [escaped "${stem}3\[$bit\]\$_DFF_P_"]
            if {![info exists ::${design}_master($flop)]} {
                fail "no register $flop to hold at an edge"
            }
            set source_values($design$state:$flop/Q) [expr {$value ? $mask : 0}]
        }
    }
    foreach {point net} [compare_points e] {
        if {![dict exists $changed_points $point]
            || [net_value b$state [dict get $changed_points $point]] != [net_value e$state $net]} {
            lappend differing [string trim "$point [string map {_ ""} $state]"]
        }
    }
}
puts "eco_direct: [llength $differing] differences from the ECO netlist at the compare points"
if {[llength $differing] > 0} {
    fail "the change differs from the ECO netlist at [join [lrange $differing 0 9] {, }]"
}

# cells that the repair added or resized are placed with the rest locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
block_clock_met1
detailed_placement
unblock_clock_met1
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or whose cells moved, routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {[dict exists $before_cells $cell] && [lindex [dict get $before_cells $cell] 1] ne [[$iterm getInst] getLocation]} {
                set redo 1
                break
            }
        }
    }
    if {$redo} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
connect_supplies

# the base's clock wires held (flow/hold_clock_wires.tcl)
set drc_file [file join $reports eco_drc.rpt]
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]
        || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_cells $inst
    }
}
hold_clock_wires $changed_cells
detailed_route -output_drc $drc_file -verbose 1
set violations [route_antennas $drc_file $reports]
set round 0
while {$violations > 0 && $round < 2} {
    incr round
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "eco_direct: $violations routing violations after extra round $round"
}
release_clock_wires
# with violations left, the router runs again with the clock wires free
if {$violations > 0} {
    puts "eco_direct: $violations routing violations with the clock wires held; routed again with them free"
    detailed_route -output_drc $drc_file -verbose 1
}
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]

# fill, and the supplies of every cell
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [file join $reports eco_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file [file join $reports antenna.rpt]]

# final views
# the patched layout, ahead of the timing ECO rounds, with the list of what
# they hold
set final_dir [file join $eco_dir patch]
file mkdir $final_dir
write_held_list [file join $final_dir held.txt] $before_cells $before_nets
write_db [file join $final_dir tmu.odb]
write_def [file join $final_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]

# what changed
set added {}
set removed {}
set moved {}
dict for {name entry} $before_cells {
    lassign $entry master location
    if {$master in $fill_masters} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed "$name $master"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend removed "$name $master"
    } elseif {[$inst getLocation] ne $location} {
        lappend moved "$name $master"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before_cells [$inst getName]] && $master ni $fill_masters} {
        lappend added "[$inst getName] $master"
    }
}
set report [open [file join $reports eco_changes.rpt] w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "spares_used [llength $used_spares]"
puts $report ""
foreach {title items} [list added $added removed $removed moved $moved] {
    foreach item $items {
        puts $report "$title $item"
    }
}
foreach entry $chosen {
    lassign $entry input name polarity net count
    puts $report "input $input $name $polarity $net of $count"
}
dict for {row roots} $row_roots {
    foreach root $roots {
        puts $report "row $row [join $root]"
    }
}
foreach connection $side_connections {
    puts $report "side $connection"
}
dict for {gate spare} $spare_for {
    puts $report "spare $spare for $gate"
}
dict for {flop clock} $clock_of {
    puts $report "clock $flop $clock"
}
foreach name $rerouted {
    puts $report "rerouted $name"
}
# Each new or used cell's distance from its target, the mean of the centres
# of the cells that it connects to (Manhattan, centre to centre), and its
# farthest such cell. Nets of more than 16 pins (clock nodes, the scan
# enable) leave the target as they pull every way.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst_distance 0
foreach inst [concat [lmap entry $added {$block findInst [lindex $entry 0]}] $used_spares] {
    lassign [cell_centre $inst] x y
    set far 0
    set far_name ""
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            lassign [cell_centre $cell] x2 y2
            lappend xs $x2
            lappend ys $y2
            set distance [expr {abs($x2 - $x) + abs($y2 - $y)}]
            if {$distance > $far} {
                set far $distance
                set far_name [$cell getName]
            }
        }
    }
    set off 0
    if {[llength $xs] > 0} {
        set off [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]
    }
    puts $report [format "distance %s %.1f um from its target, %.1f um to %s" [$inst getName] [um $off] [um $far] $far_name]
    set worst_distance [expr {max($worst_distance, $off)}]
}
puts $report [format "distance_worst %.1f um from a target" [um $worst_distance]]
close $report
puts "eco_direct: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $used_spares] spares used, [llength $rerouted] nets routed again"
puts "eco_direct: $violations routing violations left, $antenna_nets nets with antenna violations"
if {[llength $moved] > 0} {
    fail "[llength $moved] base cells moved"
}
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports antenna.rpt]"
}
