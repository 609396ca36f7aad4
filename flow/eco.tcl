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
repair_limits
repair_timing -setup -hold -hold_margin 0.0

# Only new and resized cells move: the rest is locked while they are placed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or whose cells moved, routed again
set changed 0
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
        incr changed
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

set drc_file [file join $reports ${stage_name}_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [route_antennas $drc_file $reports]

# a last few violations can open up in another start of the router
set round 0
while {$violations > 0 && $round < 2} {
    incr round
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "eco: $violations routing violations after extra round $round"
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
set antenna_nets [check_antennas -report_file [file join $reports antenna.rpt]]
save_stage $stage_name

# final views
set final_dir $output_dir
file mkdir $final_dir
write_db [file join $final_dir tmu.odb]
write_def [file join $final_dir tmu.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $final_dir tmu.v]
report_design_area

puts "eco: $violations routing violations left, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports antenna.rpt]"
}
