source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

open_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        fail "no port matches $patterns"
    }
    return $names
}

proc macro_box {pattern} {
    set box [[find_macro $pattern] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# pixel input on the west edge, in the channel of the full-scale line buffers
set upper [macro_box *u_lbf0.u_macro]
set lower [macro_box *u_lbf2.u_macro]
set pixel_low [expr {[lindex $lower 3] + $macro_halo}]
set pixel_high [expr {[lindex $upper 1] - $macro_halo}]
set pixel_ports [ports_matching {s_axis_pix_*}]
set_io_pin_constraint -pin_names $pixel_ports -region left:$pixel_low-$pixel_high
set_io_pin_constraint -pin_names $pixel_ports -group -order

# defect stream on the east edge, beside the south-east region
set bank [macro_box *u_tb2.u_sram.u_macro]
set defect_high [expr {[lindex $bank 1] - $macro_halo}]
set defect_ports [ports_matching {m_axis_def_*}]
set_io_pin_constraint -pin_names $defect_ports -region right:$macro_edge_margin-$defect_high

# bus, fabric clock, resets and scan on the south edge below the banks, where
# the rows reach the edge; the scan ports take the western part
set bank_west [macro_box *u_tb3.u_sram.u_macro]
set south_east_low [lindex $bank_west 0]
set south_east_high [expr {$die_width - 4 * $macro_edge_margin}]
set south_east_middle [expr {$south_east_low + 0.3 * ($south_east_high - $south_east_low)}]
set bus_ports [ports_matching {ahb_* fab_clk fab_rst_n pix_rst_n}]
set_io_pin_constraint -pin_names $bus_ports -region bottom:$south_east_middle-$south_east_high
set scan_ports [ports_matching {scan_* test_mode}]
set_io_pin_constraint -pin_names $scan_ports -region bottom:$south_east_low-$south_east_middle

# pixel clock at the south-west corner, where the chip's clock buffer sits
place_pin -pin_name pix_clk -layer $pin_ver_layer \
    -location [list [expr {2 * $macro_edge_margin}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $macro_edge_margin

# The base keeps the signal pins of its released layouts, so that the chip
# takes every revision and the grade in one place: each pin of the file gets
# its shape there. On the mended RTL the pins stage alone moved 188 of 214
# pins, up to 377 um (run r17).
if {$pin_shapes_file ne ""} {
    set channel [open [file join $::flow_dir $pin_shapes_file] r]
    set shapes 0
    while {[gets $channel line] >= 0} {
        if {![string match "pin *" $line]} {
            continue
        }
        lassign $line -> name layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of $pin_shapes_file is no port"
        }
        set bpin [lindex [$bterm getBPins] 0]
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        # the database calls the DEF's FIXED FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr shapes
    }
    close $channel
    puts "pins: $shapes pins at the shapes of $pin_shapes_file"
}

# every port is placed on its edge
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "port [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced ports are not placed"
}

save_stage pins
