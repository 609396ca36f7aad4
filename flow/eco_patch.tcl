source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
set eco_netlist $::env(ECO_NETLIST)
set base_chains $::env(BASE_CHAINS)
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
# the routed base, the final layout unless ECO_BASE_DIR names another
set base_dir [file join $build_dir final]
if {[info exists ::env(ECO_BASE_DIR)]} {
    set base_dir $::env(ECO_BASE_DIR)
}
read_db [file join $base_dir tmu.odb]
set ::clock_tree_built 1
read_constraints
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $eco_dir reports]
file mkdir $reports [file join $eco_dir final] [file join $eco_dir patch]
source [file join $flow_dir eco_common.tcl]

read_eco_netlist $eco_netlist
puts "eco_patch: ECO netlist of [array size e_master] cells"
read_base_database
puts "eco_patch: base database of [array size b_master] cells"
puts "eco_patch: [match_renamed_registers] registers of the ECO netlist take their base names"

set e_points [compare_points e]
set b_points [dict create {*}[compare_points b]]

set changed {}
set added_registers {}
foreach {point net} $e_points {
    set value [net_value e $net]
    if {![dict exists $b_points $point]} {
        lappend changed $point
        set register [file dirname $point]
        if {$register ni $added_registers} {
            lappend added_registers $register
        }
    } elseif {[net_value b [dict get $b_points $point]] != $value} {
        lappend changed $point
    }
}
foreach net [array names b_driver] {
    net_value b $net
}
puts "eco_patch: [llength $changed] of [expr {[llength $e_points] / 2}] compare points differ, [llength $added_registers] registers are new"
if {[llength $changed] == 0} {
    fail "the ECO netlist equals the base database at every compare point"
}

# base nets by signature, the one nearest the sources first
set by_depth {}
foreach net [array names b_value] {
    lappend by_depth [list $b_depth($net) $net]
}
foreach entry [lsort -integer -index 0 $by_depth] {
    set net [lindex $entry 1]
    if {[$block findNet $net] eq "NULL" || [[$block findNet $net] getSigType] ne "SIGNAL"} {
        continue
    }
    if {![info exists b_by_value($b_value($net))]} {
        set b_by_value($b_value($net)) $net
    }
}

# The logic to build is the ECO netlist's fan-in of each changed point, down
# to nets that the base already has. Nets of new registers come from the
# registers that are added.
# A select of the new registers is true in few random patterns, so a net is
# also taken as a base net only if it keeps its value with the new registers
# held in each state that makes a select true.
set states {}
proc steady {net} {
    foreach state $::states {
        if {[net_value $state $net] != $::e_value($net)} {
            return 0
        }
    }
    return 1
}

# a net of the ECO whose logic reads a new register
proc reads_new {net} {
    if {[info exists ::reads_new($net)]} {
        return $::reads_new($net)
    }
    set ::reads_new($net) 0
    lassign $::e_driver($net) inst pin
    if {$inst eq ""} {
        return 0
    }
    lassign [cell_model $::e_master($inst)] sequential inputs
    if {$sequential} {
        set ::reads_new($net) [expr {$inst in $::added_registers}]
        return $::reads_new($net)
    }
    foreach {input input_net} $::e_pins($inst) {
        if {$input in $inputs && [reads_new $input_net]} {
            set ::reads_new($net) 1
        }
    }
    return $::reads_new($net)
}

# registers of the base that the ECO netlist no longer has, spares and scan
# lockups apart, and base nets whose logic reads one of them
set removed_registers {}
foreach inst [array names b_master] {
    if {![info exists e_master($inst)] && [lindex [cell_model $b_master($inst)] 0]
        && [regexp {\$_[A-Z0-9]+_(P|N)[A-Z0-9]*_$} $inst]} {
        lappend removed_registers $inst
    }
}
proc reads_removed {net} {
    if {[info exists ::reads_removed($net)]} {
        return $::reads_removed($net)
    }
    set ::reads_removed($net) 0
    if {![info exists ::b_driver($net)]} {
        return 0
    }
    lassign $::b_driver($net) inst pin
    if {$inst eq ""} {
        return 0
    }
    lassign [cell_model $::b_master($inst)] sequential inputs
    if {$sequential} {
        set ::reads_removed($net) [expr {$inst in $::removed_registers}]
        return $::reads_removed($net)
    }
    foreach {input input_net} $::b_pins($inst) {
        if {$input in $inputs && [reads_removed $input_net]} {
            set ::reads_removed($net) 1
        }
    }
    return $::reads_removed($net)
}

# the registers and ports that a net's logic reads, in design d
proc net_support {d net} {
    upvar #0 ${d}_support memo ${d}_driver drivers ${d}_master masters ${d}_pins pins
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set memo($net) {}
    if {![info exists drivers($net)]} {
        return {}
    }
    lassign $drivers($net) inst pin
    if {$inst eq ""} {
        set memo($net) [list $pin]
        return $memo($net)
    }
    lassign [cell_model $masters($inst)] sequential inputs
    if {$sequential} {
        set memo($net) [list $inst/$pin]
        return $memo($net)
    }
    set support {}
    foreach {input input_net} $pins($inst) {
        if {$input in $inputs} {
            lappend support {*}[net_support $d $input_net]
        }
    }
    set memo($net) [lsort -unique $support]
    return $memo($net)
}

# a value that is 1 and 0 each in at least a 32nd of the patterns
proc dense {value} {
    set least [expr {$::pattern_bits / 32}]
    set ones 0
    for {set bit 0} {$bit < $::pattern_bits} {incr bit 30} {
        set chunk [expr {($value >> $bit) & 0x3fffffff}]
        while {$chunk} {
            set chunk [expr {$chunk & ($chunk - 1)}]
            incr ones
        }
    }
    return [expr {$ones >= $least && $::pattern_bits - $ones >= $least}]
}

# A gate's net is taken from the base by its value only where it reads no new
# register, the base net reads no removed one and the same registers and
# ports as the net, and its value is dense. Without the last two, the
# frame-queue mend's loads of the active set, which differ from the register
# only at a drain, took the register's own output (run r19). A net that differs from a base net only in
# a rare state, such as a drain with a new register set, has the same
# signature: taken for one, the close-queue mend's cones differed from the RTL
# in the final netlist's equivalence proof (run r18).
proc eco_cone {net} {
    if {[info exists ::cut($net)] || [info exists ::built($net)]} {
        return
    }
    lassign $::e_driver($net) inst pin
    if {$inst ne "" && [lindex [cell_model $::e_master($inst)] 0] && $inst in $::added_registers} {
        set ::cut($net) [list register $inst $pin]
        return
    }
    set source [expr {$inst eq "" || [lindex [cell_model $::e_master($inst)] 0]}]
    if {($source || (![reads_new $net] && [dense $::e_value($net)]))
        && [info exists ::b_by_value($::e_value($net))] && [steady $net]
        && ($source || (![reads_removed $::b_by_value($::e_value($net))]
            && [net_support e $net] eq [net_support b $::b_by_value($::e_value($net))]))} {
        set ::cut($net) [list base $::b_by_value($::e_value($net))]
        return
    }
    if {$inst eq "" || [lindex [cell_model $::e_master($inst)] 0]} {
        fail "ECO net $net comes from $::e_driver($net), which the base does not have"
    }
    set ::built($net) $inst
    set inputs [lindex [cell_model $::e_master($inst)] 1]
    foreach {input input_net} $::e_pins($inst) {
        if {$input in $inputs} {
            eco_cone $input_net
        }
    }
}

proc recompute {net} {
    unset -nocomplain ::b_value($net)
    lassign $::b_driver($net) inst pin
    net_value b $net
}

proc changed_points {} {
    set points {}
    foreach {point net} $::e_points {
        if {![dict exists $::b_points $point] || [net_value b [dict get $::b_points $point]] != $::e_value($net)} {
            lappend points $point
        }
    }
    return $points
}

# Where a new net of the ECO is an existing base net with a gate put in front
# of its loads, the gate goes in front of them in the base too, so that the
# logic behind the net is kept. The base net is found by the value that the
# new net takes with every new register at 0 or at 1, where the base is
# unchanged. A candidate is taken only if the compare points in its fan-out
# then agree with the ECO netlist wherever they did before, and at more of
# the changed ones.
foreach point $changed {
    eco_cone [dict get [dict create {*}$e_points] $point]
}
foreach level {0 1} {
    upvar #0 e_driver z${level}_driver e_master z${level}_master e_pins z${level}_pins
    foreach register $added_registers {
        foreach {pin net} $e_pins($register) {
            if {[dict exists [lindex [cell_model $e_master($register)] 2] $pin]} {
                set source_values(z$level:$register/$pin) [expr {$level ? $mask : 0}]
            }
        }
    }
}
foreach {point net} $e_points {
    if {[dict exists $b_points $point]} {
        lappend b_point_nets([dict get $b_points $point]) $net
    }
}
proc matching_points {nets} {
    set matching {}
    foreach net $nets {
        if {[info exists ::b_point_nets($net)]} {
            foreach e_net $::b_point_nets($net) {
                if {$::b_value($net) == $::e_value($e_net)} {
                    lappend matching $net/$e_net
                }
            }
        }
    }
    return $matching
}
set candidates {}
foreach net [array names built] {
    foreach level {0 1} {
        set value [net_value z$level $net]
        if {[info exists b_by_value($value)] && $value != $e_value($net)} {
            lappend candidates [list $e_depth($net) $net $b_by_value($value)]
        }
    }
}
# a trial insertion, kept if commit is set and it helps; gives the points gained
proc try_insert {net base commit} {
    if {[dict exists $::inserted $base] || [dict exists $::tainted $base] || $::b_value($base) == $::e_value($net)
        || [llength [[$::block findNet $base] getBTerms]] > 0} {
        return -1
    }
    set old $::b_value($base)
    set fanout [base_fanout $base]
    set nets [concat [list $base] $fanout]
    set before [matching_points $nets]
    set saved [dict create]
    foreach other $fanout {
        dict set saved $other $::b_value($other)
    }
    set ::b_value($base) $::e_value($net)
    foreach other $fanout {
        recompute $other
    }
    set after [matching_points $nets]
    set gain [expr {[llength $after] - [llength $before]}]
    foreach match $before {
        if {$match ni $after} {
            set gain -1
        }
    }
    if {$commit && $gain > 0} {
        foreach state $::states {
            set ::b_value($base) [net_value $state $net]
            foreach other $fanout {
                recompute $other
            }
            foreach other $nets {
                if {[info exists ::b_point_nets($other)]} {
                    foreach e_net $::b_point_nets($other) {
                        if {"$other/$e_net" in $after && $::b_value($other) != [net_value $state $e_net]} {
                            set gain -1
                        }
                    }
                }
            }
        }
        set ::b_value($base) $::e_value($net)
        foreach other $fanout {
            recompute $other
        }
    }
    if {$commit && $gain > 0} {
        dict set ::inserted $base [list $net $old]
        foreach other $fanout {
            dict set ::tainted $other 1
        }
        return $gain
    }
    set ::b_value($base) $old
    dict for {other value} $saved {
        set ::b_value($other) $value
    }
    return $gain
}

# An inserted net that is a mux of its old value and another base net, on a
# select of the new registers alone, gets that mux: the ECO netlist may have
# merged the select into the logic behind the net, which would otherwise be
# copied whole. The other input is found by its value with the new registers
# set to a state in which the select is true.
proc new_support {net} {
    if {[info exists ::only_new($net)]} {
        return $::only_new($net)
    }
    set ::only_new($net) 0
    lassign $::e_driver($net) inst pin
    if {$inst eq ""} {
        return 0
    }
    lassign [cell_model $::e_master($inst)] sequential inputs
    if {$sequential} {
        set ::only_new($net) [expr {$inst in $::added_registers}]
        return $::only_new($net)
    }
    set support 1
    foreach {input input_net} $::e_pins($inst) {
        if {$input in $inputs && ![new_support $input_net]} {
            set support 0
        }
    }
    set ::only_new($net) $support
    return $support
}

proc fan_in {net seen} {
    upvar $seen visited
    if {[info exists visited($net)] || ![info exists ::e_driver($net)]} {
        return
    }
    set visited($net) 1
    lassign $::e_driver($net) inst pin
    if {$inst eq ""} {
        return
    }
    lassign [cell_model $::e_master($inst)] sequential inputs
    if {$sequential} {
        return
    }
    foreach {input input_net} $::e_pins($inst) {
        if {$input in $inputs} {
            fan_in $input_net visited
        }
    }
}

# the new registers that a net reads, held at their values in one pattern
proc select_state {bit net} {
    if {![info exists ::reads($net)]} {
        array set seen {}
        fan_in $net seen
        set registers {}
        foreach read [array names seen] {
            lassign $::e_driver($read) inst pin
            if {$inst in $::added_registers} {
                lappend registers $inst/$pin
            }
        }
        set ::reads($net) [lsort $registers]
    }
    set key {}
    foreach output $::reads($net) {
        lappend key $output [expr {([source_value $output] >> $bit) & 1}]
    }
    if {![info exists ::state_names($key)]} {
        set design s[array size ::state_names]
        set ::state_names($key) $design
        uplevel #0 [list upvar #0 e_driver ${design}_driver e_master ${design}_master e_pins ${design}_pins]
        foreach {output value} $key {
            set ::source_values($design:$output) [expr {$value ? $::mask : 0}]
        }
    }
    return $::state_names($key)
}

# the other input of a mux of an inserted net, for a select value
proc mux_input {net old base chosen spec} {
    if {(($::e_value($net) ^ $old) & ~$chosen & $::mask) != 0} {
        return ""
    }
    set differ [expr {$::e_value($net) ^ $old}]
    set bit 0
    while {!(($differ >> $bit) & 1)} {
        incr bit
    }
    set other_value [net_value [select_state $bit $net] $net]
    if {[info exists ::b_by_value($other_value)]} {
        set other [list base $::b_by_value($other_value)]
    } elseif {[info exists ::e_by_value($other_value)]} {
        set other [list eco $::e_by_value($other_value)]
    } else {
        return ""
    }
    if {$other eq [list base $base] || (($chosen & $other_value) | (~$chosen & $old & $::mask)) != $::e_value($net)} {
        return ""
    }
    lassign $other kind other_net
    if {$kind eq "eco" && ![steady $other_net]} {
        return ""
    }
    foreach state $::states {
        set selected $::mask
        foreach {select_net inverted} $spec {
            set value [net_value $state $select_net]
            set selected [expr {$selected & ($inverted ? ~$value & $::mask : $value)}]
        }
        if {$kind eq "base"} {
            set input $::b_value($other_net)
        } else {
            set input [net_value $state $other_net]
        }
        set wanted [expr {$selected == 0 ? $old : ($selected == $::mask ? $input : -1)}]
        if {[net_value $state $net] != $wanted} {
            return ""
        }
    }
    return $other
}

# A select is a net of the ECO, or the AND of two of them, either of which
# may be inverted. The other input is a base net, or else a net of the ECO
# that is built.
foreach net [array names e_value] {
    if {![info exists e_by_value($e_value($net))] && ![new_support $net]} {
        set e_by_value($e_value($net)) $net
    }
}
array unset seen
foreach candidate $candidates {
    fan_in [lindex $candidate 1] seen
}
set literals {}
foreach select [lsort [array names seen]] {
    set value [net_value e $select]
    if {[new_support $select] && $value != 0 && $value != $mask} {
        lappend literals [list $select 0 $value] [list $select 1 [expr {~$value & $mask}]]
    }
}
puts "eco_patch: [expr {[llength $literals] / 2}] nets of the new registers alone can select"
foreach literal $literals {
    set value [lindex $literal 2]
    set bit 0
    while {!(($value >> $bit) & 1)} {
        incr bit
    }
    set state [select_state $bit [lindex $literal 0]]
    if {$state ni $states} {
        lappend states $state
    }
}
proc find_mux {net old base} {
    set found ""
    foreach literal $::literals {
        lassign $literal select inverted value
        set other [mux_input $net $old $base $value [list $select $inverted]]
        if {$other ne ""} {
            return [list [list $select $inverted] $other]
        }
    }
    for {set first 0} {$first < [llength $::literals]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $::literals]} {incr second} {
            lassign [lindex $::literals $first] select_a inverted_a value_a
            lassign [lindex $::literals $second] select_b inverted_b value_b
            if {$select_a eq $select_b} {
                continue
            }
            set other [mux_input $net $old $base [expr {$value_a & $value_b}] [list $select_a $inverted_a $select_b $inverted_b]]
            if {$other ne ""} {
                return [list [list $select_a $inverted_a $select_b $inverted_b] $other]
            }
        }
    }
    return ""
}

# the candidates that take a mux go first, then those that gain most
set inserted [dict create]
set tainted [dict create]
set ranked {}
foreach candidate [lsort -unique $candidates] {
    lassign $candidate depth net base
    set gain [try_insert $net $base 0]
    if {$gain > 0} {
        set simple [expr {[find_mux $net $b_value($base) $base] ne ""}]
        lappend ranked [list $simple $gain $depth $net $base]
    }
}
set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ranked]]
foreach candidate [lsort -integer -decreasing -index 0 $ranked] {
    lassign $candidate simple gain depth net base
    try_insert $net $base 1
}
puts "eco_patch: gates put in front of the loads of [dict size $inserted] base nets"

# cones again, with the inserted nets and their fan-out barred as cut points,
# except that an inserted net's old value is the net itself
array unset cut
array unset built
array unset b_by_value
foreach entry [lsort -integer -index 0 $by_depth] {
    set net [lindex $entry 1]
    if {[dict exists $tainted $net] || [$block findNet $net] eq "NULL" || [[$block findNet $net] getSigType] ne "SIGNAL"} {
        continue
    }
    set value [expr {[dict exists $inserted $net] ? [lindex [dict get $inserted $net] 1] : $b_value($net)}]
    if {![info exists b_by_value($value)]} {
        set b_by_value($value) $net
    }
}
set remaining [changed_points]

# A point whose logic reads a new register, or whose base logic reads a
# removed one, changes too, though the states in which it differs may be too
# rare to show in the signatures. The frame-queue mend's loads of the active
# set kept the drain's old logic with close_first_q otherwise, and the final
# netlist's equivalence proof found no relation (run r19).
foreach {point net} $e_points {
    if {$point ni $remaining && [dict exists $b_points $point]
        && ([reads_new $net] || [reads_removed [dict get $b_points $point]])} {
        lappend remaining $point
    }
}
puts "eco_patch: [llength $removed_registers] registers of the base are gone from the ECO netlist"

set muxes [dict create]
dict for {base entry} $inserted {
    lassign $entry net old
    set found [find_mux $net $old $base]
    if {$found ne ""} {
        dict set muxes $base $found
    }
}
puts "eco_patch: [dict size $muxes] of the inserted nets take a mux"

set roots {}
foreach point $remaining {
    lappend roots [dict get [dict create {*}$e_points] $point]
}
dict for {base entry} $inserted {
    if {[dict exists $muxes $base]} {
        lassign [dict get $muxes $base] select other
        foreach {net inverted} $select {
            lappend roots $net
        }
        if {[lindex $other 0] eq "eco"} {
            lappend roots [lindex $other 1]
        }
    } else {
        lappend roots [lindex $entry 0]
    }
}
foreach net $roots {
    eco_cone $net
}
puts "eco_patch: [llength $remaining] compare points need new logic, [array size built] gates in the ECO's cones"


# cells, connections and places before the change
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}
set before_nets [dict create]
set dead_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [is_dead $inst]} {
        dict set dead_before [$inst getName] 1
    }
}

set spares [tied_spares]
set used_spares {}
puts "eco_patch: [llength $spares] spare cells"

global_route -start_incremental
set new_cells {}
set net_count 0
proc new_net {name} {
    if {$name eq "" || [$::block findNet $name] ne "NULL"} {
        set name "eco_net_[incr ::net_count]"
        while {[$::block findNet $name] ne "NULL"} {
            set name "eco_net_[incr ::net_count]"
        }
    }
    return [odb::dbNet_create $::block $name]
}
proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "cell $name of $master cannot be made"
    }
    lappend ::new_cells $inst
    return $inst
}

# new registers, as scan flops
set registers [dict create]
foreach register $added_registers {
    set master $e_master($register)
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master -> prefix flop]} {
        fail "new register $register is a $master, which has no scan twin"
    }
    set flop_inst [new_cell ${prefix}s$flop $register]
    dict set registers $register $flop_inst
    foreach {pin net} $e_pins($register) {
        if {$pin eq "Q"} {
            set q [new_net $net]
            [$flop_inst findITerm Q] connect $q
            set made($net) $q
        }
    }
}

# the old drivers of the inserted nets move to nets of their own, which
# the new logic reads
set old_side [dict create]
dict for {base entry} $inserted {
    set net [$block findNet $base]
    lassign $b_driver($base) inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    set side [new_net ""]
    $iterm disconnect
    $iterm connect $side
    dict set old_side $base $side
    if {![dict exists $muxes $base]} {
        set made([lindex $entry 0]) $net
    }
}

proc db_net {e_net} {
    if {[info exists ::made($e_net)]} {
        return $::made($e_net)
    }
    if {[info exists ::cut($e_net)]} {
        lassign $::cut($e_net) kind name
        if {$kind ne "base"} {
            fail "register output $e_net has no net"
        }
        if {[dict exists $::old_side $name]} {
            return [dict get $::old_side $name]
        }
        return [$::block findNet $name]
    }
    if {![info exists ::built($e_net)]} {
        fail "ECO net $e_net is neither built nor found in the base"
    }
    set ::made($e_net) [new_net ""]
    return $::made($e_net)
}

# gates of the ECO's cones
set gate_count 0
foreach inst [lsort -unique [lmap {net inst} [array get built] {set inst}]] {
    set gate [new_cell $e_master($inst) "eco_gate_[incr gate_count]"]
    set inputs [lindex [cell_model $e_master($inst)] 1]
    foreach {pin net} $e_pins($inst) {
        if {$pin in $inputs} {
            [$gate findITerm $pin] connect [db_net $net]
        } elseif {[info exists built($net)]} {
            [$gate findITerm $pin] connect [db_net $net]
        }
    }
}

# muxes in front of the inserted nets, with their selects
set select_nets [dict create]
dict for {base spec} $muxes {
    lassign $spec select other
    if {[llength $select] == 2} {
        lassign $select select_net inverted
        set select_net [db_net $select_net]
    } else {
        lassign $select net_a inverted_a net_b inverted_b
        set key [list $net_a $inverted_a $net_b $inverted_b]
        if {![dict exists $select_nets $key]} {
            if {$inverted_a && $inverted_b} {
                set gate [new_cell sky130_fd_sc_hd__nor2_1 "eco_gate_[incr gate_count]"]
                [$gate findITerm A] connect [db_net $net_a]
                [$gate findITerm B] connect [db_net $net_b]
                set output Y
            } elseif {$inverted_a || $inverted_b} {
                set gate [new_cell sky130_fd_sc_hd__and2b_1 "eco_gate_[incr gate_count]"]
                [$gate findITerm A_N] connect [db_net [expr {$inverted_a ? $net_a : $net_b}]]
                [$gate findITerm B] connect [db_net [expr {$inverted_a ? $net_b : $net_a}]]
                set output X
            } else {
                set gate [new_cell sky130_fd_sc_hd__and2_1 "eco_gate_[incr gate_count]"]
                [$gate findITerm A] connect [db_net $net_a]
                [$gate findITerm B] connect [db_net $net_b]
                set output X
            }
            set out [new_net ""]
            [$gate findITerm $output] connect $out
            dict set select_nets $key $out
        }
        set select_net [dict get $select_nets $key]
        set inverted 0
    }
    set gate [new_cell sky130_fd_sc_hd__mux2_1 "eco_gate_[incr gate_count]"]
    set old [dict get $old_side $base]
    lassign $other kind other
    if {$kind eq "eco"} {
        set replacement [db_net $other]
    } elseif {[dict exists $old_side $other]} {
        set replacement [dict get $old_side $other]
    } else {
        set replacement [$block findNet $other]
    }
    [$gate findITerm S] connect $select_net
    [$gate findITerm A0] connect [expr {$inverted ? $replacement : $old}]
    [$gate findITerm A1] connect [expr {$inverted ? $old : $replacement}]
    [$gate findITerm X] connect [$block findNet $base]
}

# register inputs
dict for {register flop_inst} $registers {
    foreach {pin net} $e_pins($register) {
        if {$pin ne "Q" && $pin ne "CLK"} {
            [$flop_inst findITerm $pin] connect [db_net $net]
        }
    }
}

# the changed inputs of base registers read the new logic
set e_point_nets [dict create {*}$e_points]
set rewired 0
foreach point $remaining {
    set slash [string last / $point]
    if {$slash < 0} {
        fail "output port $point changes, which this script does not do"
    }
    set register [string range $point 0 [expr {$slash - 1}]]
    if {[dict exists $registers $register]} {
        continue
    }
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        fail "no base register $register"
    }
    set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect [db_net [dict get $e_point_nets $point]]
    incr rewired
}
puts "eco_patch: [llength $new_cells] cells made, [dict size $registers] of them registers, $rewired base register inputs rewired"

# targets: a new register beside the base registers of its bus, a gate at
# the mean place of the placed cells it connects to
proc bus_stem {name} {
    regsub {\\\[[0-9]+\\\].*$} $name "" stem
    return $stem
}
set target [dict create]
dict for {register flop_inst} $registers {
    set stem [bus_stem $register]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [bus_stem [$inst getName]] eq $stem && ![dict exists $registers [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] > 0} {
        dict set target $flop_inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $registers [$inst getName]] && [dict exists $target $inst]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[dict exists $target $cell]} {
                    lassign [dict get $target $cell] x y
                } elseif {[lsearch -exact $new_cells $cell] < 0 && [lsearch -exact $spares $cell] < 0} {
                    lassign [$other getAvgXY] ok x y
                    if {!$ok} {
                        continue
                    }
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set target $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $target $inst]} {
        fail "no place for new cell [$inst getName]"
    }
}

# A spare of the same function within reach takes a gate's connections in
# place of a new cell, unless ECO_SPARES is 0: a change made on every layer
# needs no spare, and the 24 that the close-queue mend took left 3,346 pairs of
# a base cell and a kind of spare out of reach (run r18).
set spare_for [dict create]
set use_spares [expr {![info exists ::env(ECO_SPARES)] || $::env(ECO_SPARES)}]
foreach inst $new_cells {
    if {!$use_spares || [dict exists $registers [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set spare [take_spare $inst {*}[dict get $target $inst] [to_dbu $spare_reach]]
    if {$spare ne ""} {
        dict set spare_for $name [$spare getName]
        set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    }
}
puts "eco_patch: [llength $used_spares] spares used, [llength $new_cells] new cells to place"

# Only the new cells move. Fill is taken out around their targets, and every
# other cell is locked while they are placed.
# Each new cell, the widest first, takes the nearest run of adjacent fill
# cells that is wide enough, and the fill under it goes. Every other cell is
# locked while the placer checks them.
set bin [to_dbu 20.0]
set rows [dict create]
foreach fill [$block getInsts] {
    if {[[$fill getMaster] getName] in $fill_masters} {
        lassign [$fill getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$fill getMaster] getWidth]}] $fill]
    }
}
set run_count 0
dict for {y fills} $rows {
    set run ""
    foreach entry [lsort -integer -index 0 $fills] {
        lassign $entry x1 x2 fill
        if {$run ne "" && [lindex $run 1] == $x1} {
            lset run 1 $x2
            lset run 3 [concat [lindex $run 3] [list $fill]]
        } else {
            if {$run ne ""} {
                set runs([incr run_count]) $run
                lappend run_bins([expr {[lindex $run 0] / $bin}],[expr {$y / $bin}]) $run_count
            }
            set run [list $x1 $x2 $y [list $fill] [$fill getOrient]]
        }
    }
    if {$run ne ""} {
        set runs([incr run_count]) $run
        lappend run_bins([expr {[lindex $run 0] / $bin}],[expr {$y / $bin}]) $run_count
    }
}
proc take_run {x y width} {
    set site [to_dbu $::site_width]
    set column [expr {$x / $::bin}]
    set row [expr {$y / $::bin}]
    set best ""
    for {set ring 0} {$ring < 300} {incr ring} {
        for {set i [expr {$column - $ring - 3}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring && !($i < $column - $ring && abs($j - $row) <= $ring)} {
                    continue
                }
                if {![info exists ::run_bins($i,$j)]} {
                    continue
                }
                foreach id $::run_bins($i,$j) {
                    if {![info exists ::runs($id)]} {
                        continue
                    }
                    lassign $::runs($id) x1 x2 ry
                    if {$x2 - $x1 < $width} {
                        continue
                    }
                    set place [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
                    set place [expr {$x1 + (($place - $x1) / $site) * $site}]
                    set distance [expr {abs($place + $width / 2 - $x) + abs($ry - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $id $place]
                    }
                }
            }
        }
        if {$best ne "" && [lindex $best 0] < ($ring - 1) * $::bin} {
            break
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best distance id place
    lassign $::runs($id) x1 x2 ry fills orient
    unset ::runs($id)
    set left {}
    set right {}
    foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] <= $place} {
            lappend left $fill
        } elseif {[$box xMin] >= $place + $width} {
            lappend right $fill
        } else {
            odb::dbInst_destroy $fill
            incr ::fill_removed
        }
    }
    foreach part [list [list $x1 $place $left] [list [expr {$place + $width}] $x2 $right]] {
        lassign $part start end members
        if {$end > $start} {
            set ::runs([incr ::run_count]) [list $start $end $ry $members $orient]
            lappend ::run_bins([expr {$start / $::bin}],[expr {$ry / $::bin}]) $::run_count
        }
    }
    return [list $place $ry $orient]
}
set fill_removed 0
set moved_most 0
set by_width [lsort -integer -decreasing -index 0 [lmap inst $new_cells {list [[$inst getMaster] getWidth] $inst}]]
foreach entry $by_width {
    lassign $entry width inst
    lassign [dict get $target $inst] x y
    set spot [take_run $x $y $width]
    if {$spot eq ""} {
        fail "no room for new cell [$inst getName]"
    }
    lassign $spot px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    set moved_most [expr {max($moved_most, abs($px + $width / 2 - $x) + abs($py - $y))}]
}
puts "eco_patch: $fill_removed fill cells taken out"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
connect_supplies
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts [format "eco_patch: new cells placed at most %.1f um from their targets" [um $moved_most]]

# clock and scan enable of a new register: those of the nearest base scan
# flop on the same clock source and edge
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $registers [$inst getName]]} {
        lappend scan_flops $inst
    }
}
proc flop_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set clock_of [dict create]
dict for {register flop_inst} $registers {
    lassign [clock_source e [dict get $e_pins($register) CLK]] source inverted
    set wanted [list $source [expr {$inverted ^ [falling $e_master($register)]}]]
    set nearest [lsort -integer -index 0 [lmap inst $scan_flops {list [flop_distance $inst $flop_inst] $inst}]]
    # The asynchronous reset or set comes from the neighbour too. The register's
    # own net was found by its value with scan off, and may be the reset
    # synchronizer's output ahead of the test-mode select, which scan shift
    # then toggles (run r18).
    set async_pins [dict create]
    foreach {pin net} $e_pins($register) {
        if {$pin in {RESET_B SET_B}} {
            dict set async_pins $pin [net_value e $net]
        }
    }
    set neighbour ""
    foreach entry [lrange $nearest 0 199] {
        set inst [lindex $entry 1]
        lassign [clock_source b [[[$inst findITerm CLK] getNet] getName]] base_source base_inverted
        if {[list $base_source [expr {$base_inverted ^ [falling [[$inst getMaster] getName]]}]] ne $wanted} {
            continue
        }
        set alike 1
        dict for {pin value} $async_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [net_value b [[$iterm getNet] getName]] != $value} {
                set alike 0
            }
        }
        if {$alike} {
            set neighbour $inst
            break
        }
    }
    if {$neighbour eq ""} {
        fail "no scan flop on clock $wanted with the same reset near $register"
    }
    # the base's clock leaves and scan enable trees are held: let go for the connection
    foreach pin [concat {CLK SCE} [dict keys $async_pins]] {
        [$flop_inst findITerm $pin] disconnect
        set net [[$neighbour findITerm $pin] getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$flop_inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
    }
    dict set clock_of $register [list [[[$neighbour findITerm CLK] getNet] getName] [$neighbour getName]]
}

# scan: a new register goes into its chain just ahead of the nearest flop of
# its domain, and the chain list is written again
set chain_lines {}
set channel [open $base_chains r]
while {[gets $channel line] >= 0} {
    lappend chain_lines $line
}
close $channel
proc chain_domains {lines} {
    set domains [dict create]
    set domain ""
    set index 0
    foreach line $lines {
        if {[regexp {^chain\s+\d+\s+(\S+)\s+(\S+)\s} $line -> clock edge]} {
            set domain "$clock $edge"
        } elseif {[regexp {^segment\s+(\S+)\s+(\S+)\s} $line -> clock edge]} {
            set domain "$clock $edge"
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict set domains $name [list $domain $index]
        }
        incr index
    }
    return $domains
}
set chain_of [dict create]
dict for {register flop_inst} $registers {
    lassign [clock_source e [dict get $e_pins($register) CLK]] source inverted
    set domain "$source [expr {$inverted ^ [falling $e_master($register)] ? "fall" : "rise"}]"
    set domains [chain_domains $chain_lines]
    set best ""
    dict for {name entry} $domains {
        if {[lindex $entry 0] ne $domain} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain flop $name is not in the database"
        }
        set distance [flop_distance $inst $flop_inst]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst [lindex $entry 1]]
        }
    }
    if {$best eq ""} {
        fail "no chain of domain $domain for $register"
    }
    lassign $best distance neighbour line_index
    set scan_data [$neighbour findITerm SCD]
    set previous [$scan_data getNet]
    $scan_data disconnect
    [$flop_inst findITerm SCD] connect $previous
    $scan_data connect [[$flop_inst findITerm Q] getNet]
    set chain_lines [linsert $chain_lines $line_index "  $register"]
    for {set k $line_index} {$k >= 0} {incr k -1} {
        set line [lindex $chain_lines $k]
        if {[regexp {^(chain\s+\d+\s+\S+\s+\S+\s+)(\d+)(\s.*)$} $line -> head length tail]} {
            lset chain_lines $k "$head[expr {$length + 1}]$tail"
            break
        }
        if {[regexp {^(segment\s+\S+\s+\S+\s+)(\d+)$} $line -> head length]} {
            lset chain_lines $k "$head[expr {$length + 1}]"
            for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
                set line [lindex $chain_lines $j]
                if {[regexp {^(chain\s+\d+\s+\S+\s+\S+\s+)(\d+)(\s.*)$} $line -> head length tail]} {
                    lset chain_lines $j "$head[expr {$length + 1}]$tail"
                    break
                }
            }
            break
        }
    }
    dict set chain_of $register [$neighbour getName]
}
set channel [open [file join $eco_dir scan_chains.txt] w]
puts $channel "# scan chains written by flow/eco_patch.tcl from $base_chains"
foreach line $chain_lines {
    if {![string match "#*" $line]} {
        puts $channel $line
    }
}
close $channel

# gates left without loads go, as long as any are left
set swept {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [dict exists $dead_before $name] || [$inst isDoNotTouch]
            || [lindex [cell_model [$master getName]] 0] || [$master getName] eq $tie_master
            || [lsearch -exact $new_cells $inst] >= 0 || ![is_dead $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        lappend swept "$name [$master getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set found 1
    }
}
puts "eco_patch: [llength $swept] gates without loads removed"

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
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $before_cells $cell] || [lindex [dict get $before_cells $cell] 1] ne [$inst getLocation]} {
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

set drc_file [file join $reports eco_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [route_antennas $drc_file $reports]
set round 0
while {$violations > 0 && $round < 2} {
    incr round
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "eco_patch: $violations routing violations after extra round $round"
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
# The driver of a base net whose pins changed is not held, so the rounds can
# size it or buffer its net: on the grade the close-queue mend's cones loaded
# the window streams' in_flight flop (sdfrtp_1) in the full lower west
# channel, and its net read 0.745 ns of slew behind the held flop (run r18).
set final_dir [file join $eco_dir patch]
file mkdir $final_dir
set held_cells $before_cells
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $before_nets $name] || [net_pins $net] eq [dict get $before_nets $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict unset held_cells [[$iterm getInst] getName]
        }
    }
}
puts "eco_patch: [expr {[dict size $before_cells] - [dict size $held_cells]}] drivers of changed base nets left free"
write_held_list [file join $final_dir held.txt] $held_cells $before_nets
write_db [file join $final_dir tmu.odb]
write_def [file join $final_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]

# what changed, by cell and by net
set physical [concat [list $tap_master] $fill_masters sky130_fd_sc_hd__diode_2]
set added {}
set removed {}
set resized {}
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
        lappend resized "$name $master [[$inst getMaster] getName]"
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
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "spares_used [llength $used_spares]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "compare_points_changed [llength $changed]"
puts $report "nets_with_a_gate_in_front [dict size $inserted]"
puts $report ""
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item $items {
        puts $report "$title $item"
    }
}
dict for {register entry} $clock_of {
    puts $report "clock $register [lindex $entry 0] beside [lindex $entry 1]"
}
dict for {register neighbour} $chain_of {
    puts $report "scan $register ahead of $neighbour"
}
dict for {gate spare} $spare_for {
    puts $report "spare $spare for $gate"
}
foreach name $rerouted {
    puts $report "rerouted $name"
}
close $report
puts "eco_patch: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets routed again"
puts "eco_patch: $violations routing violations left, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports antenna.rpt]"
}
