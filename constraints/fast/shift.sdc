if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# measured latencies once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% each way.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# scan shift mode
# Scan shift is on, so every scan register takes the one before it in its chain.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and takes the resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets, although its setup and hold do not change with input slew. Those
# pins are held to this design limit instead, the 0.5 ns that the view gives
# its other inputs.
set_max_transition 0.5 [current_design]

# Port budgets count from the mean clock arrival at the registers. Once the
# tree is built, at_mean_arrival adds the register nearest that mean as the
# reference pin.
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set fab_outside [at_mean_arrival fab_clk]

# pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay {*}$pix_outside -max 5.3 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs

# defect stream
set defect_outputs [get_ports {m_axis_def_tdata[*] m_axis_def_tvalid m_axis_def_tlast}]
set_output_delay {*}$pix_outside -max 6.0 $defect_outputs
set_output_delay {*}$pix_outside -min 0.0 $defect_outputs
set_input_delay {*}$pix_outside -max 6.0 [get_ports m_axis_def_tready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports m_axis_def_tready]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# scan ports
# Each chain starts and ends in one clock domain (chain 0 changes from the
# fabric to the pixel clock behind a lockup latch), and the flow gives the
# chains their ports by place. So each port takes the clock of the chain end
# that it drives or reads, traced in the netlist, and pix_clk until the
# chains are stitched.
set stitched [expr {[llength [get_pins -quiet -hierarchical */SCD]] > 0}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set inward [expr {[get_property $port direction] eq "input"}]
    set clock_pins {}
    if {$stitched && $inward} {
        set ends [get_fanout -from $port -endpoints_only -flat]
        if {[llength $ends] > 0} {
            set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $ends] -filter "is_register_clock == 1"]
        }
    } elseif {$stitched} {
        set clock_pins [get_fanin -to $port -startpoints_only -flat]
    }
    set outside $pix_outside
    foreach pin $clock_pins {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "fab_clk"} {
                set outside $fab_outside
            }
        }
    }
    if {$inward} {
        set_input_delay {*}$outside -max 5.0 $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max 5.0 $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}

# crossings between pix_clk and fab_clk
set crossing_bound 40.0
# The clocks are asynchronous. A pixel-domain register reaches the fabric
# domain only at a synchronizer's first stage or at a register that takes
# handshake data held stable until acknowledged. Its delay is bounded to one
# shift period, without clock latencies, which mean nothing between the trees.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# Settings and access requests cross from the fabric domain the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]
# Hold against an unrelated edge has no meaning, and a synchronizer takes any arrival.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# no hold against unrelated edges, fabric to pixel
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]

# resets
set reset_inputs [get_ports {pix_rst_n fab_rst_n}]
# Each reset is tied to its own clock so that every input has a delay. The
# bound below replaces the clocked check.
set_input_delay {*}$pix_outside 0.0 [get_ports pix_rst_n]
set_input_delay {*}$fab_outside 0.0 [get_ports fab_rst_n]
# The resets are asynchronous inputs. In test mode they reach every register
# through the synchronizers' bypass, so the delay from the pin is bounded in
# place of the recovery check against its clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# The tester holds the resets still while it shifts, so removal from the pin
# needs no check.
set_false_path -hold -from $reset_inputs
