source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# slow and fast corners; the SRAMs have one view for both
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $build_dir place.odb]
read_constraints
set_layers
set_dont_use $dont_use_cells
# a tie cell beside some cells breaks the n-well contact rule: keep a site free
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir [file join $build_dir reports]

# pixel-clock trunk
# The pin sits at the south-west corner, under the half-scale line buffers, so
# the trunk climbs the west edge into the lower west channel, runs east along
# it to the gap beside the template banks and climbs that gap to the west end
# of the middle channel. The tree branches from there, because the die centre
# lies in the halo of a bank.
set trunk_master sky130_fd_sc_hd__clkbuf_16
# At the slow corner a clock buffer costs far more than the wire between two of
# them, so the trunk takes long steps.
set trunk_spacing 2000.0
set lower_west [[find_macro *u_lbh0.u_macro] getBBox]
set lower_east [[find_macro *u_lbh1.u_macro] getBBox]
set row_above [[find_macro *u_lbf2.u_macro] getBBox]
set bank_south [[find_macro *u_tb3.u_sram.u_macro] getBBox]
set bank_north [[find_macro *u_tb0.u_sram.u_macro] getBBox]
set channel_y [um [expr {([$lower_west yMax] + [$row_above yMin]) / 2}]]
set gap_x [um [expr {([$lower_east xMax] + [$bank_south xMin]) / 2}]]
set branch_y [um [expr {([$bank_south yMax] + [$bank_north yMin]) / 2}]]
set start_x [expr {[um [[$block getCoreArea] xMin]] + 2 * $site_width}]
# The rows under the line buffer and in its halo are cut, so the first buffer
# stands at the west end of the lower channel, and the port's driver takes the
# climb from the pin.
set corners [list [list $start_x $channel_y] [list $gap_x $channel_y] [list $gap_x $branch_y]]

# buffers at even steps along the path, the last one at the branch point
set path_length 0.0
set previous [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    set path_length [expr {$path_length + abs([lindex $corner 0] - [lindex $previous 0]) \
        + abs([lindex $corner 1] - [lindex $previous 1])}]
    set previous $corner
}
set steps [expr {int(ceil($path_length / $trunk_spacing))}]
set points [list [lindex $corners 0]]
for {set step 1} {$step <= $steps} {incr step} {
    set distance [expr {$path_length * $step / $steps}]
    set previous [lindex $corners 0]
    foreach corner [lrange $corners 1 end] {
        set leg [expr {abs([lindex $corner 0] - [lindex $previous 0]) + abs([lindex $corner 1] - [lindex $previous 1])}]
        if {$distance <= $leg + 1e-6} {
            set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
            lappend points [list [expr {[lindex $previous 0] + $share * ([lindex $corner 0] - [lindex $previous 0])}] \
                [expr {[lindex $previous 1] + $share * ([lindex $corner 1] - [lindex $previous 1])}]]
            break
        }
        set distance [expr {$distance - $leg}]
        set previous $corner
    }
}

set clock_net [[$block findBTerm pix_clk] getNet]
set sinks [$clock_net getITerms]
set input_net $clock_net
set trunk_cells {}
set trunk_nets [list $clock_net]
set index 0
foreach point $points {
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_master] "pix_clk_trunk_$index"]
    $buffer setLocation [to_dbu [snap [lindex $point 0] $site_width]] [to_dbu [snap [lindex $point 1] $row_height]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set input_net [odb::dbNet_create $block "pix_clk_trunk_net_$index"]
    [$buffer findITerm X] connect $input_net
    lappend trunk_cells $buffer
    lappend trunk_nets $input_net
    incr index
}
set root_net $input_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
connect_supplies
puts [format "cts: pixel-clock trunk of %d buffers over %.0f um, branching at %.1f %.1f" \
    [llength $trunk_cells] [expr {$path_length + $channel_y}] $gap_x $branch_y]

# clock gates beside their registers
# The placer puts the lane gates beside their enable logic in the south-east,
# while their registers lie along the bank channels. Each gate moves to the
# register nearest the middle of its own, so that its branch leaves the tree
# where its registers are and the gated trees need no extra depth.
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $loads]}]
    set middle_y [expr {$sum_y / [llength $loads]}]
    set nearest ""
    set nearest_distance 1e18
    foreach load $loads {
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$distance < $nearest_distance} {
            set nearest $load
            set nearest_distance $distance
        }
    }
    $inst setLocation {*}[$nearest getLocation]
}

# the trunk stays as placed; the tree builder starts at its last buffer
detailed_placement
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
}
# The net from the port is held as well: otherwise the builder buffers it
# again, and a buffer there added half a nanosecond of insertion delay.
set_dont_touch [concat [lmap cell $trunk_cells {get_cells [$cell getName]}] \
    [lmap net [lrange $trunk_nets 0 end-1] {get_nets [$net getName]}]]

# trees: the builder takes the trunk as it stands and balances the gated
# branches against the rest
# The gated branches are the deepest: a lane gate serves registers along two
# bank channels. Copies of the gates beside their register clusters, and leaves
# that drive larger clusters, take a level out of every branch.
# The tree's own skew is held to half the target, leaving the rest to routing.
set leaf_cluster_size 40
# Of the cluster spans tried at placement (the default, 100, 150, 200 and
# 300 um; run r06 of the run record), 100 um gave the shortest insertion delay.
set leaf_cluster_diameter 100
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf $trunk_master -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter -clone_clock_gates \
    -max_skew 0.30 -apply_ndr none
set_propagated_clock [all_clocks]

# clock routing rules: double width and spacing on the trunk and on every net
# of the trees above the leaves, which carry the long wires. The nets into the
# registers keep the default rule, as they are many and short.
create_ndr -name clock_double -width *2 -spacing *2
set ruled 0
foreach net [$block getNets] {
    set trunk [expr {[lsearch -exact $trunk_nets $net] >= 0}]
    if {!$trunk && [$net getSigType] ne "CLOCK"} {
        continue
    }
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
            set inner 0
        }
    }
    if {$trunk || ($inner && $loads > 0)} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr ruled
    }
}
puts "cts: $ruled clock nets on the double-width rule"
estimate_parasitics -placement
report_clock_skew

# timing with the tree: the constraints again, now against the measured arrivals
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
# Hold is repaired to a margin, because the estimated wires read hold better
# than extraction does and a few hundredths left nothing at sign-off.
set hold_margin 0.10
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $build_dir reports cts_check.rpt]
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
}
report_clock_skew
report_design_area
save_stage cts
