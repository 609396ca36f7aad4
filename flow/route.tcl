source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# detailed routing from the saved global route, which passed its guards.
# The ECO stage takes the result on to the final views.
set fast_lib $::env(FAST_LIB)
set_thread_count $thread_count
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db [file join $build_dir global_route.odb]
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# detailed routing
set drc_file [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [count_violations $drc_file]
puts "route: $violations routing violations after the first detailed route"
set violations [route_antennas $drc_file $reports]

# the router's result, checked whole
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]

# fill, and the supplies of every cell
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [file join $reports route_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file [file join $reports antenna.rpt]]
save_stage route

puts "route: $violations routing violations left, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "$violations routing violations are left; see $drc_file"
}
if {$antenna_nets > 0} {
    fail "$antenna_nets nets break the antenna rules; see [file join $reports antenna.rpt]"
}
