# design and files
set design_top pilcomayo_tmu
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FUNC)
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set sram_lef $::env(SRAM_LEF)
set slow_lib $::env(SLOW_LIB)
set sram_lib $::env(SRAM_LIB_FLOW)
set thread_count $::env(FLOW_THREADS)

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set row_height 2.72
set site_width 0.46
set manufacturing_grid 0.005

# floorplan
set target_utilization 0.46
# empty: the outline follows the cell area; a width and height fix it
# The outline is release 1.3's, where the chip takes the block and its pins
# (flow/base_pins.txt): the short-frames mend's cells would have grown it by a
# row (run r20).
set fixed_die_size {2921.28 1460.64}
set aspect_ratio 2.0
set core_margin 5.44
set macro_halo 10.0
set macro_edge_margin 10.0
set macro_gap_min 20.0
# gap between the two west columns, which carries the line buffers' side pins
set west_column_gap 21.0
# rows under the lower west macros, for the pixel clock's root beside its pin
# and its trunk east: 14 um of rows below the halo
set west_bottom_margin 25.0
set root_corner_width 60.0
set west_channel_min 60.0
set west_channel_low_share 0.45
set north_channel 60.0
set middle_channel 120.0
set south_channel 60.0
# macro top edges sit this far above a routing cell boundary for pin access
set gcell_pitch 6.9
set macro_top_offset {0.8 1.5}

# pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_spacing_tracks 3
# signal pin shapes that the base keeps (flow/pin_positions.py wrote them from
# the base of release 1.3); empty for pins placed by the stage alone
set pin_shapes_file base_pins.txt

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.28
set met4_strap_offset 13.57
set met4_pair_spacing 2.0
set sram_grid_halo 1.0
set met5_strap_width 3.2
set met5_strap_pitch 27.2
set met5_strap_offset 13.6
set supply_pin_length 10.0

# placement
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set place_density 0.60
# a fence for the normalizer's input registers below the south-east bank
# In the base these are the first-stage registers, with the correlation tree
# that feeds them from the pair bus: 1,147 cells, in a box 100 um high and
# 20 um below the bank's port-1 strip. Left free on the mended RTL, some sat in
# the middle channel and sent the serializer's scale select across the bank
# row beside the east edge, 1.6 ns short at global route; 40 um high against
# the strip, the fence took the bank's port-1 words round the macro (run r17).
set normalizer_input_fence 1
set normalizer_input_registers {u_back.u_normalizer.*1_q* u_back.u_normalizer.s1_hold_q*}
set normalizer_input_height 100.0
set normalizer_input_clearance 20.0
# a fence for the reporter at the east edge of the south region, beside the
# defect stream's pins
set reporter_fence 1
# a fence for the binning's word select at the west end of the upper west
# channel, beside the binning buffers that it steers
set landing_select_fence 0
set landing_select_registers {u_front.u_binning.flight_macro2*}
# density cap in percent, 0 for none, over this length of the lower west
# channel's east end
# With the normalizer fenced, the repairs on the global routes overflowed the
# base's mouth by 424 tracks (run r17); 50, as on the grade, pushed the pixel
# input's line state 400 um east and took the binning select round the west
# edge, and 65 left at most one gcell edge over.
set west_mouth_density 65
set west_mouth_length 100.0

# clock tree
# load in pF kept free on each pixel-clock leaf over the row queues, where the
# ECO revision's new flops join the tree; 0 groups those sinks like all others
set eco_leaf_reserve 0.025

# global routing
# setup slack that the repairs on the global routes aim for, beyond 0, in ns
set global_route_setup_margin 0.0
# all nets routed once more with the slacks of their routes after each route,
# kept where setup gains (1), or not (0)
set global_route_with_slacks 0
# an antenna and repair round that leaves the routes worse is taken back (1),
# or stands (0)
# On the base laid out afresh from the short-frames mend the second round took
# the gcell edges over capacity from 10 to 13, over the limit (run r20).
set global_route_undo_worse_rounds 1
# passes of the route with slacks in which nets on failing paths that went far
# round are held near their span and routed again, 0 for none
set global_route_detour_passes 0
set tie_master sky130_fd_sc_hd__conb_1
set port_buffer_master sky130_fd_sc_hd__buf_4
# the released pixel reset built as a tree of its own (flow/reset_tree.tcl)
# in place of the repairs' buffers; a grade turns it on
set reset_tree 0
# the scan enable built as a tree of its own (flow/scan_enable_tree.tcl) in
# place of the repairs' buffers; a grade turns it on
set scan_enable_tree 0
set scan_chain_count 16
set scan_balance_limit 0.10
set scan_band_height 54.4
set scan_enable_port scan_en
set sync_first_stage_pattern *stage1_q*
# Spares stand in two groups, each at the mean place of the logic found from
# its registers: the loads, up to registers, of the registers that the window
# load select reads, and the fan-in of the registers that take the fetch
# grant. Synthesis flattens the select, so no cell name would find it.
set spare_load_registers {*u_line_buffer.column_stage3* *u_line_buffer.rotate_stage3*}
set spare_fan_in_registers {*u_line_buffer.rotate_stage1* *u_line_buffer.column_stage1*}
set spare_cells {
    sky130_fd_sc_hd__nand2_2 8
    sky130_fd_sc_hd__nor2_2 8
    sky130_fd_sc_hd__inv_2 8
    sky130_fd_sc_hd__a21oi_2 6
    sky130_fd_sc_hd__o21ai_2 6
    sky130_fd_sc_hd__mux2_2 8
    sky130_fd_sc_hd__xor2_2 4
    sky130_fd_sc_hd__and2_2 4
    sky130_fd_sc_hd__buf_2 4
}
# points along the gaps between side-by-side macros count as cells for the
# islands' cover (1), or not (0)
set island_macro_gaps 0
# an ECO takes a spare of a new cell's function this close to the cell's place
set spare_reach 150.0
# Spare islands are made on the routed layout after the timing rounds
# (routed), or on the global placement (placement), where the scan chains and
# the clock tree take their flops as they take every register.
set spare_islands routed
# and2_0 beside some cells breaks the nitride poly cut spacing npc.2 (13 markers
# in run r07, each beside one); repairs use the other AND sizes
set dont_use_cells {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__and2_0
}

# fill
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# wire estimates
# "lef" takes the technology LEF's values, "fitted" those fitted to an
# extraction in layer_rc.tcl. The LEF's values read a routed clock tree some
# 2 ns faster than extraction, and long signal nets far too fast, so every
# stage repairs on the fitted values. Runs r06 to r08 could not: the repair
# buffers overflowed the south bank row, which the template port and read
# word register have since relieved.
set signal_wire_estimate fitted
set clock_wire_estimate fitted

# clock leaves
# Load at which a leaf's largest size reaches the clock-pin slew limit of
# 150 ps at tt, in pF; smaller sizes reach it at their share of it. The tree
# sizes every leaf within it, and a spare flop joins only a leaf that stays
# within it (run r17).
set clock_slew_loads {buffer 0.080 gate 0.035}

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set power_layer met5

# first timing round after detailed routing in which a held net (a tree that
# the repairs leave alone) that its route takes far round gets a repeater;
# other nets get theirs from the third round
set held_detour_first_round 3
# a held buffer whose pins read over the slew limit takes the next size in the
# timing rounds (1), or stays (0)
set held_driver_sizing 0
# clock pin slew at ss over which a clock leaf buffer takes the next size in
# the timing rounds, in ns; 0 leaves the leaves as the tree sized them
set clock_leaf_slew 0
# 1: a held buffer or clock leaf that the timing rounds size up keeps its
# place, and the cells within sizing_room_reach um of it move to the nearest
# free sites where they are in its way, the rest staying; 0: the repair's
# legalizer finds it room
set sizing_room 0
set sizing_room_reach 40.0
# 1: the timing rounds move one of two input pins of a spare cell that share
# a tie net and whose shapes touch onto the tie cell's other output; 0: they
# stay on one net
set spare_pin_split 0

# ports that the functional constraints hold by case analysis
set held_ports {scan_en 0 test_mode 0}

# a derivative's settings over these, from the file that its build names
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    source $::env(FLOW_GRADE_SETTINGS)
}
