source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

open_stage pins
set block [ord::get_db_block]

# supplies: the SRAMs' vccd1 and vssd1 join the cells' rails
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: rails, met4 straps where the rows are, met5 straps across the die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset $met5_strap_offset -extend_to_boundary

# a met4 pair in every gap between macro columns, so that the met5 straps over the
# macros meet the grid beside them and not only through the SRAM rings
set core [$block getCoreArea]
set edges {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend edges [list [um [$box xMin]] [um [$box xMax]]]
}
set edges [lsort -unique -real -index 0 $edges]
set pair_width [expr {2 * $met4_strap_width + $met4_pair_spacing}]
for {set column 1} {$column < [llength $edges]} {incr column} {
    set left [lindex $edges [expr {$column - 1}] 1]
    set right [lindex $edges $column 0]
    set offset [expr {($left + $right - $pair_width) / 2.0 - [um [$core xMin]]}]
    add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -spacing $met4_pair_spacing \
        -offset $offset -pitch [um [$core dx]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# each SRAM's met4 ring meets the met5 straps that cross it
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# supply pins: the ends of the met5 straps on the west and east edges, the feed points
set die [$block getDieArea]
set pin_length [to_dbu $supply_pin_length]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
    set pins 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} {
                continue
            }
            foreach side {west east} {
                if {$side eq "west" && [$sbox xMin] == [$die xMin]} {
                    set x1 [$sbox xMin]
                    set x2 [expr {$x1 + $pin_length}]
                } elseif {$side eq "east" && [$sbox xMax] == [$die xMax]} {
                    set x2 [$sbox xMax]
                    set x1 [expr {$x2 - $pin_length}]
                } else {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$sbox yMin] $x2 [$sbox yMax]
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "pdn: $net_name has $pins pins at the met5 strap ends"
    if {$pins == 0} {
        fail "$net_name has no met5 strap that reaches the west or east edge"
    }
}

# every supply pin on its net, and each net one connected grid
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn
