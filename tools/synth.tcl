set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# libraries: the standard cells first, since they set the units
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF) $env(SRAM_LEF)

# cells left to the layout: scan flops are swapped in after the floorplan, so
# every flop must have a scan twin of the same drive
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
}

# design
read_rtl -top $top -language 1364-2005 {*}$env(RTL_FILES)

# registers stay as written, so that the register-level checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# only the clock gates of the RTL; an inferred gate would have no test enable
set_clock_gating -off

# the constraints source the port-budget procedures of the sign-off command
read_sdc -read_dir $env(SDC_INCLUDE_DIR) $env(SYNTH_SDC)

# the instantiated gates stay even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist -flat $env(NETLIST)
