source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

set_thread_count $thread_count
read_physical_libraries
read_libraries
read_verilog $netlist
link_design $design_top
set ::before_tree 1
read_constraints
check_constraints
set_dont_use $dont_use_cells

# cell area of the synthesized netlist
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        set macro_width [um [$master getWidth]]
        set macro_height [um [$master getHeight]]
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}
if {$macro_count != 10} {
    fail "the netlist holds $macro_count macros, not 10"
}

# outline: cells take the target share of the core less the macros with their halos
# macros stand at least two halos apart, so the halos never overlap
set blocked_area [expr {$macro_count * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set core_area_target [expr {$cell_area / $target_utilization + $blocked_area}]

# a 2:1 die around a core with a fixed margin: (2h - 2m)(h - 2m) = core area
set a 2.0
set b [expr {-6.0 * $core_margin}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# smallest core that holds the arrangement: four columns, three west rows
set core_width_min [expr {4 * $macro_width + 3 * $macro_gap_min + 2 * $macro_edge_margin}]
set core_height_min [expr {max(3 * $macro_height + 2 * $west_channel_min + 2 * $macro_edge_margin, \
    $north_channel + 2 * $macro_height + $middle_channel + $south_channel)}]
set die_height_min [expr {max(($core_width_min + 2 * $core_margin) / $aspect_ratio, \
    $core_height_min + 2 * $core_margin)}]
set fits 1
if {$die_height < $die_height_min} {
    set fits 0
    set die_height $die_height_min
}

# die on the row grid in y and the site grid in x, so that the core is too
set die_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height + 2 * $core_margin}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
while {1} {
    set die_width [expr {$aspect_ratio * $die_height}]
    set core_width [expr {floor(($die_width - $core_margin - $core_x) / $site_width) * $site_width}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    if {$core_width >= $core_width_min && $core_height >= $core_height_min} {
        break
    }
    set die_height [expr {$die_height + $row_height}]
}

# A derivative that must fit the base's place at the top keeps its outline.
if {[llength $fixed_die_size] == 2} {
    lassign $fixed_die_size die_width die_height
    set core_width [expr {floor(($die_width - $core_margin - $core_x) / $site_width) * $site_width}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set fits [expr {$core_width >= $core_width_min && $core_height >= $core_height_min}]
    puts [format "floorplan: outline fixed at %.2f x %.2f um" $die_width $die_height]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_margin [expr {$core_x + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks
set_layers

# report
set core_box [$block getCoreArea]
set core_width [um [$core_box dx]]
set core_height [um [$core_box dy]]
set free_area [expr {$core_width * $core_height - $blocked_area}]
set utilization [expr {$cell_area / $free_area}]
set layout [macro_arrangement $core_width $core_height $macro_width $macro_height]
puts [format "floorplan: %d cells, cell area %.0f um2, macro area with halos %.0f um2" \
    $cell_count $cell_area $blocked_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] $core_width $core_height]
puts [format "floorplan: utilization %.1f%% of the core less the macros and halos (target %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
puts [format "floorplan: macro gaps %.2f um, west channels %.2f and %.2f um, east channels %.0f, %.0f and %.0f um, south-east region %.2f um high" \
    [dict get $layout gap] [dict get $layout west_low] [dict get $layout west_high] \
    $north_channel $middle_channel $south_channel [dict get $layout south_region]]
if {!$fits} {
    puts [format "floorplan: MISS utilization %.1f%% against %.0f%%: the macros set the outline" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# figures that the floorplan check holds the placed design to
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbIntProperty_create $block outline_set_by_macros [expr {!$fits}]

save_stage floorplan
