source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
read_db [file join $build_dir final tmu.odb]
source [file join $flow_dir eco_common.tcl]
read_base_database

# The direct ECO was first mapped by hand onto nets of the routed base of run
# r10. This script runs on that base only: it describes each of those nets
# as a cone over register, macro and port outputs, which keep their names
# when the base is built again, and writes the descriptions.
# polarity neg: the function is the complement of the net
set r10_nets {
    column_term_0 {net7007 pos}
    column_term_1 {net15366 pos}
    column_term_2 {_003251_ pos}
    column_term_3 {_011755_ pos}
    column_term_4 {_003274_ pos}
    column_term_5 {_003299_ pos}
    column_term_6 {_003125_ pos}
    column_term_7 {_011744_ pos}
    column_term_8 {net16771 pos}
    u_front.u_window_streams.bank_row[0] {u_front.u_window_streams.bank_row[0] pos}
    column_term_9 {_003109_ pos}
    u_front.u_window_streams.pending_row[0] {u_front.u_window_streams.pending_row[0] pos}
    column_term_10 {_003272_ pos}
    column_term_11 {_000706_ pos}
    column_term_12 {_003296_ pos}
    column_term_13 {_003107_ pos}
    u_front.u_window_streams.bank_row[32] {u_front.u_window_streams.bank_row[32] pos}
    column_term_14 {_003189_ pos}
    column_term_15 {_003302_ pos}
    column_term_16 {_003184_ pos}
    column_term_17 {_011746_ pos}
    column_term_18 {_011696_ pos}
    column_term_19 {_011663_ pos}
    column_term_20 {net15615 pos}
    u_front.u_window_streams.bank_index[7] {u_front.u_window_streams.bank_index[7] pos}
    u_front.u_window_streams.bank_index[13] {u_front.u_window_streams.bank_index[13] pos}
    column_term_21 {_003304_ pos}
    column_term_22 {_003179_ pos}
    column_term_23 {_011853_ pos}
    column_term_24 {_011889_ pos}
    u_front.u_window_streams.bank_index[8] {u_front.u_window_streams.bank_index[8] pos}
    u_front.u_window_streams.bank_index[14] {u_front.u_window_streams.bank_index[14] pos}
    column_term_25 {net15619 pos}
    column_term_26 {_003171_ pos}
    u_front.u_window_streams.bank_index[20] {u_front.u_window_streams.bank_index[20] pos}
    column_term_27 {_011856_ pos}
    column_term_28 {_011890_ pos}
    column_term_29 {_003175_ pos}
    column_term_30 {_011813_ pos}
    column_term_31 {_011851_ pos}
    column_term_32 {_011888_ pos}
    column_term_33 {_011814_ pos}
    column_term_34 {_003173_ pos}
    column_term_35 {_011886_ pos}
    column_term_36 {_011850_ pos}
    column_term_37 {_003203_ pos}
    column_term_38 {_011811_ pos}
    column_term_39 {net14893 pos}
    column_term_40 {_003298_ pos}
    column_term_41 {_011882_ pos}
    word1[0] {_009218_ pos}
    word1[1] {_009228_ pos}
    word1[2] {_009235_ pos}
    word1[3] {_009245_ neg}
    word1[4] {_009255_ pos}
    word1[5] {_008164_ pos}
    word1[6] {_009272_ neg}
    word1[7] {_009280_ pos}
    word1[24] {_009477_ pos}
    word1[25] {_009395_ pos}
    word1[26] {_009494_ pos}
    word1[27] {_009413_ pos}
    word1[28] {_009514_ neg}
    word1[29] {_009523_ pos}
    word1[30] {_007924_ pos}
    word1[31] {_007890_ neg}
    row[0] {net16125 neg}
    row[1] {_008015_ pos}
    row[2] {_008048_ pos}
    row[3] {_008083_ neg}
    row[4] {_008114_ neg}
    row[5] {_008145_ neg}
    row[6] {_008176_ neg}
    row[7] {_008203_ neg}
    row[8] {_009220_ pos}
    row[9] {_009230_ neg}
    row[10] {_009238_ pos}
    row[11] {_009248_ pos}
    row[12] {_009259_ neg}
    row[13] {_009264_ neg}
    row[14] {_009274_ neg}
    row[15] {_009284_ neg}
    row[48] {_009631_ pos}
    row[49] {_009638_ neg}
    row[50] {_009646_ pos}
    row[51] {_009655_ neg}
    row[52] {_009615_ neg}
    row[53] {_009534_ pos}
    row[54] {_009671_ neg}
    row[55] {_009675_ pos}
    row[56] {_009681_ pos}
    row[57] {_009686_ neg}
    row[58] {_009693_ pos}
    row[59] {_009707_ pos}
    row[60] {_009716_ pos}
    row[61] {_009725_ pos}
    row[62] {_009734_ pos}
    row[63] {_009742_ pos}
}

# cones in topological order, one entry for each base net
set sources {}
set gates {}
proc describe {net} {
    if {[info exists ::described($net)]} {
        return $::described($net)
    }
    if {![info exists ::b_driver($net)]} {
        fail "base net $net has no driver"
    }
    lassign $::b_driver($net) inst pin
    if {$inst eq ""} {
        set id s[expr {[llength $::sources] / 2}]
        lappend ::sources $id $pin
    } else {
        lassign [cell_model $::b_master($inst)] sequential inputs compiled
        if {$sequential} {
            set id s[expr {[llength $::sources] / 2}]
            lappend ::sources $id [register_name $inst]/$pin
        } else {
            set expression [regsub { & \$::mask$} [dict get $compiled $pin] ""]
            set mapped [dict create]
            foreach {input input_net} $::b_pins($inst) {
                if {$input in $inputs} {
                    dict set mapped $input [describe $input_net]
                }
            }
            foreach input $inputs {
                if {![dict exists $mapped $input]} {
                    fail "input $input of $inst is open"
                }
            }
            set expression [regsub -all {\$value\((\w+)\)} $expression {[dict get $mapped \1]}]
            set expression [subst -nobackslashes -novariables $expression]
            # buffers and inverter pairs of the repairs are left out
            if {[regexp {^\(([sn][0-9]+)\)$} $expression -> id]} {
                set ::described($net) $id
                return $id
            }
            if {[regexp {^\(~(n[0-9]+)\)$} $expression -> inverted] && [info exists ::inverse($inverted)]} {
                set ::described($net) $::inverse($inverted)
                return $::inverse($inverted)
            }
            if {[info exists ::by_expression($expression)]} {
                set ::described($net) $::by_expression($expression)
                return $::by_expression($expression)
            }
            set id n[expr {[llength $::gates] / 2}]
            lappend ::gates $id $expression
            set ::by_expression($expression) $id
            if {[regexp {^\(~([sn][0-9]+)\)$} $expression -> inverted]} {
                set ::inverse($id) $inverted
            }
        }
    }
    set ::described($net) $id
    return $id
}
set functions {}
foreach {name entry} $r10_nets {
    lassign $entry net polarity
    set id [describe [db_name \\$net]]
    if {$polarity eq "neg"} {
        set id_inverted n[expr {[llength $gates] / 2}]
        lappend gates $id_inverted "~$id"
        set id $id_inverted
    }
    lappend functions $name $id
}

# each description read back gives the signature of its net
set function_sources $sources
set function_gates $gates
foreach {name entry} $r10_nets {
    lassign $entry net polarity
    set value [net_value b [db_name \\$net]]
    if {$polarity eq "neg"} {
        set value [expr {~$value & $mask}]
    }
    if {[function_value $name] != $value} {
        fail "the description of $name differs from base net $net"
    }
}
puts "eco_function_cones: [expr {[llength $r10_nets] / 2}] functions, [expr {[llength $sources] / 2}] sources, [expr {[llength $gates] / 2}] gates"

set channel [open [file join $flow_dir eco_functions.tcl] w]
puts $channel "# Generated by flow/eco_function_cones.tcl (make eco_functions) from the routed base of run r10."
puts $channel "# Not edited by hand."
puts $channel "# Base functions of the direct ECO, as cones over register, macro and port outputs."
foreach {variable entries} [list function_sources $sources function_gates $gates functions $functions] {
    puts $channel "set $variable {"
    foreach {key value} $entries {
        puts $channel "    [list $key $value]"
    }
    puts $channel "}"
}
close $channel
