source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
read_db [file join $build_dir final tmu.odb]
source [file join $flow_dir eco_common.tcl]
read_base_database

# The direct ECO was first mapped by hand onto nets of the routed base of run
# r10. Since each fetch target takes the overlap of its own window in place of
# the frame overlap, the grant terms column_term_1, 3, 5, 7, 12, 15, 21 and 40
# have other functions. Each was found again in the base of that RTL by the
# signature of its r10 description with the frame overlap replaced, in every
# bank's target, by the bank's own overlap tag. This script runs on the base
# named below only: it describes each of its nets listed here as a cone over
# register, macro and port outputs, which keep their names when the base is
# built again, and writes the descriptions.
set base_origin "the routed base of the RTL and clock tree of commit 834a488 (final DEF sha256 500d257e8e68)"
# polarity neg: the function is the complement of the net
set base_nets {
    column_term_0 {_005802_ neg}
    column_term_1 {_005875_ pos}
    column_term_2 {_005756_ pos}
    column_term_3 {_005876_ pos}
    column_term_4 {_006387_ neg}
    column_term_5 {_006591_ pos}
    column_term_6 {_006317_ neg}
    column_term_7 {_006406_ neg}
    column_term_8 {_006277_ pos}
    u_front.u_window_streams.bank_row[0] {u_front.u_window_streams.bank_row[0] pos}
    column_term_9 {_006278_ pos}
    u_front.u_window_streams.pending_row[0] {u_front.u_window_streams.pending_row[0] pos}
    column_term_10 {_006385_ neg}
    column_term_11 {u_front.u_window_streams.bank_row[16] neg}
    column_term_12 {_006406_ pos}
    column_term_13 {_005750_ neg}
    u_front.u_window_streams.bank_row[32] {u_front.u_window_streams.bank_row[32] pos}
    column_term_14 {_005798_ pos}
    column_term_15 {_005875_ neg}
    column_term_16 {_005827_ pos}
    column_term_17 {_006480_ pos}
    column_term_18 {_006305_ pos}
    column_term_19 {_006542_ pos}
    column_term_20 {_005750_ pos}
    u_front.u_window_streams.bank_index[7] {u_front.u_window_streams.bank_index[7] pos}
    u_front.u_window_streams.bank_index[13] {u_front.u_window_streams.bank_index[13] pos}
    column_term_21 {_005877_ pos}
    column_term_22 {_005823_ pos}
    column_term_23 {_006543_ neg}
    column_term_24 {_006304_ pos}
    u_front.u_window_streams.bank_index[8] {u_front.u_window_streams.bank_index[8] pos}
    u_front.u_window_streams.bank_index[14] {u_front.u_window_streams.bank_index[14] pos}
    column_term_25 {_005796_ neg}
    column_term_26 {_005796_ pos}
    u_front.u_window_streams.bank_index[20] {u_front.u_window_streams.bank_index[20] pos}
    column_term_27 {_006546_ pos}
    column_term_28 {_006307_ pos}
    column_term_29 {_005821_ pos}
    column_term_30 {_006459_ pos}
    column_term_31 {_006539_ pos}
    column_term_32 {_006303_ pos}
    column_term_33 {_006458_ neg}
    column_term_34 {_005819_ pos}
    column_term_35 {_006302_ pos}
    column_term_36 {_006538_ pos}
    column_term_37 {_005817_ neg}
    column_term_38 {_006507_ pos}
    column_term_39 {_006533_ pos}
    column_term_40 {_006591_ neg}
    column_term_41 {_006301_ pos}
    word1[0] {_009763_ pos}
    word1[1] {_009774_ neg}
    word1[2] {_009789_ pos}
    word1[3] {_009800_ pos}
    word1[4] {_009808_ pos}
    word1[5] {_009823_ pos}
    word1[6] {_009834_ neg}
    word1[7] {_009847_ pos}
    word1[24] {_010004_ pos}
    word1[25] {_008876_ pos}
    word1[26] {_010024_ pos}
    word1[27] {_008478_ pos}
    word1[28] {_009778_ pos}
    word1[29] {_010046_ pos}
    word1[30] {_010055_ pos}
    word1[31] {_009716_ pos}
    row[0] {_008493_ neg}
    row[1] {_006655_ neg}
    row[2] {_008564_ pos}
    row[3] {_008617_ neg}
    row[4] {_008638_ neg}
    row[5] {_008664_ neg}
    row[6] {net14896 pos}
    row[7] {_008595_ neg}
    row[8] {_009768_ pos}
    row[9] {_009786_ neg}
    row[10] {_009792_ neg}
    row[11] {_009802_ neg}
    row[12] {_009816_ pos}
    row[13] {_009827_ pos}
    row[14] {_009842_ pos}
    row[15] {_009850_ pos}
    row[48] {_010137_ neg}
    row[49] {_010141_ neg}
    row[50] {_010150_ pos}
    row[51] {_010155_ pos}
    row[52] {_010162_ pos}
    row[53] {_010170_ neg}
    row[54] {_010176_ pos}
    row[55] {_010182_ neg}
    row[56] {_010193_ pos}
    row[57] {_010200_ neg}
    row[58] {_010206_ pos}
    row[59] {_010218_ neg}
    row[60] {_010225_ pos}
    row[61] {_010233_ neg}
    row[62] {_010240_ neg}
    row[63] {_009729_ pos}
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
foreach {name entry} $base_nets {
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
foreach {name entry} $base_nets {
    lassign $entry net polarity
    set value [net_value b [db_name \\$net]]
    if {$polarity eq "neg"} {
        set value [expr {~$value & $mask}]
    }
    if {[function_value $name] != $value} {
        fail "the description of $name differs from base net $net"
    }
}
puts "eco_function_cones: [expr {[llength $base_nets] / 2}] functions, [expr {[llength $sources] / 2}] sources, [expr {[llength $gates] / 2}] gates"

set channel [open [file join $flow_dir eco_functions.tcl] w]
puts $channel "# Generated by flow/eco_function_cones.tcl (make eco_functions) from $base_origin."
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
