source [file join [file dirname [info script]] settings.tcl]

# the placement by default; PICTURE_DEF and PICTURE_NAME draw another stage
set def_file [file join $build_dir place.def]
set name placed
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
    set name $::env(PICTURE_NAME)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# the window has no size before it is first shown, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width 2000 [file join $build_dir $name.png]

# small copy for the README
save_image -area $area -width 800 [file join $build_dir ${name}_small.png]
