source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
file mkdir [file join $build_dir reports]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops: every flop becomes its scan twin under its own name, with the
# scan enable joined and the scan data left for stitching
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $name -> prefix flop]} {
        continue
    }
    set twin [$db findMaster ${prefix}s$flop]
    if {$twin eq "NULL"} {
        fail "flop $name has no scan twin"
    }
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "place: $swapped flops swapped for scan flops"
connect_supplies

# soft blockages keep the global placer out of macro gaps wider than the halos,
# so that the wires between the channels have room
set macros [macro_instances]
set halo [to_dbu $macro_halo]
set blockages 0
foreach left $macros {
    set a [$left getBBox]
    set nearest ""
    foreach right $macros {
        set b [$right getBBox]
        if {[$b xMin] <= [$a xMax] || min([$a yMax], [$b yMax]) <= max([$a yMin], [$b yMin])} {
            continue
        }
        if {$nearest eq "" || [$b xMin] < [$nearest xMin]} {
            set nearest $b
        }
    }
    if {$nearest eq ""} {
        continue
    }
    set x1 [expr {[$a xMax] + $halo}]
    set x2 [expr {[$nearest xMin] - $halo}]
    if {$x2 - $x1 < [to_dbu $tap_distance]} {
        continue
    }
    set low [expr {max([$a yMin], [$nearest yMin])}]
    set high [expr {min([$a yMax], [$nearest yMax])}]
    create_blockage -region [list [um $x1] [um $low] [um $x2] [um $high]] -soft
    incr blockages
}
puts "place: $blockages soft blockages in macro gaps"

# The lower west channel ends at the gap between the west columns, where the
# side pins of four line-buffer macros meet. Global routing overflowed across
# the channel's height in the last 80 um before the gap in every run of the
# base and the grade that reached it (runs r14 and r16), most after the repairs
# had added their cells there. A density cap keeps tracks free for the pins.
if {$west_mouth_density > 0} {
    set lower_west [[find_macro *u_lbh0.u_macro] getBBox]
    set middle_west [[find_macro *u_lbf2.u_macro] getBBox]
    set x2 [expr {[$lower_west xMax] + $halo}]
    set x1 [expr {[$lower_west xMax] - [to_dbu $west_mouth_length]}]
    set y1 [expr {[$lower_west yMax] + $halo}]
    set y2 [expr {[$middle_west yMin] - $halo}]
    # for global placement only, as the fences are: the taps stand under it
    set mouth_blockage [create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]] \
        -max_density $west_mouth_density]
    puts [format "place: density held to %d%% in %.1f x %.1f um at the lower west channel's east end" \
        $west_mouth_density [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
}

# fences for global placement
# A fence holds a set of registers and the logic that feeds them alone, taken
# level by level back from the registers, in a box sized for them at the fence
# density. Every other cell stays out of the box, and repair buffers join no
# fence, so the fences go once global placement is done.
set fence_density 0.60
set fence_depth 12
set fence_stop_pins {CLK GATE SCD SCE RESET_B SET_B}

proc driving_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the registers named by the patterns and their own fan-in logic
proc fence_members {patterns} {
    set members [dict create]
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members [$inst getId] $inst
                lappend frontier $inst
                break
            }
        }
    }
    for {set level 0} {$level < $::fence_depth} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
                    || [[$iterm getMTerm] getName] in $::fence_stop_pins} {
                    continue
                }
                set driver [driving_cell [$iterm getNet]]
                if {$driver eq "" || [dict exists $members [$driver getId]]
                    || [[$driver getMaster] isBlock] || [$driver isFixed]
                    || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
                    continue
                }
                set sinks 0
                set inside 0
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach sink [[$output getNet] getITerms] {
                        if {[$sink isInputSignal]} {
                            incr sinks
                            if {[dict exists $members [[$sink getInst] getId]]} {
                                incr inside
                            }
                        }
                    }
                }
                if {2 * $inside >= $sinks} {
                    dict set members [$driver getId] $driver
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
    return $members
}

# width in dbu of a box of the given height in microns that holds the members
proc fence_width {members height} {
    set area 0.0
    dict for {id inst} $members {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [to_dbu [expr {$area / $::fence_density / $height}]]
}

proc make_fence {name members x1 y1 x2 y2} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    dict for {id inst} $members {
        $region addInst $inst
    }
    puts [format "place: fence %s of %d cells in %.1f x %.1f um at %.1f %.1f" $name [dict size $members] \
        [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] [um $x1] [um $y1]]
}

set core [$block getCoreArea]
set south_west_bank [[find_macro *u_tb3.u_sram.u_macro] getBBox]
set south_east_bank [[find_macro *u_tb2.u_sram.u_macro] getBBox]
set north_west_bank [[find_macro *u_tb0.u_sram.u_macro] getBBox]

# settings path in the south-east region
# The fabric registers, the settings crossing, the learn unit and the pixel-side
# access hold the 364-bit learn-position buses between them. Left free, the learn
# unit drifts toward the streams at the west end of the middle channel and drags
# both buses through the gap beside the south-west bank. The fence keeps them in
# the south-east corner below that bank, clear of the gap's mouth. The shared
# template port's register joins them, so that its one bus to the banks is
# the only write path across the south bank row (run r08).
set settings_offset 30.0
set settings_height 300.0
set members [fence_members {u_control.* u_settings_cdc.* u_learn.* u_pixel_access.* u_array.u_template_port.*}]
set x1 [expr {[$south_west_bank xMin] + [to_dbu $settings_offset]}]
set y1 [$core yMin]
make_fence settings $members $x1 $y1 [expr {$x1 + [fence_width $members $settings_height]}] \
    [expr {$y1 + [to_dbu $settings_height]}]

# bank port registers beside their macros
# A bank's port registers drive its macro's pins. Drawn by their fan-in (the
# shared template port and the lane sequencers), the registers of all four
# banks sat on the far side of the south bank row and sent their words and
# addresses across it: about 100 of the 480 nets across that row (run r12).
# Each port's registers and their own fan-in logic are fenced in a strip along
# the macro edge that holds the port's pins, outside the halo. The strip is
# four rows at least: with two, the clock leaves and repair buffers that come
# after the fences found no room beside the registers, and a leaf driver set
# 190 um away read 179 ps of clock slew at tt (run r12).
set bank_port_registers {
    0 {csb0_q* web0_q* wmask0_q* addr0_q* din0_q*}
    1 {csb1_q* addr1_q*}
}
proc port_faces_up {inst port} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match "dout${port}\\\[*" [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        fail "no dout$port pins on [$inst getName]"
    }
    set box [$inst getBBox]
    return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0}]
}
set strip_top 0
set strip_bottom 0
foreach bank {0 1 2 3} {
    set macro [find_macro *u_tb$bank.u_sram.u_macro]
    set box [$macro getBBox]
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    foreach {port patterns} $bank_port_registers {
        set members [fence_members [lmap pattern $patterns {string cat $prefix $pattern}]]
        if {[dict size $members] == 0} {
            fail "no port $port registers found beside [$macro getName]"
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set rows [expr {int(ceil([um [fence_width $members [um $width]]] / $row_height))}]
        set height [to_dbu [expr {max(4, $rows) * $row_height}]]
        if {[port_faces_up $macro $port]} {
            set y1 [expr {[$box yMax] + $halo}]
            set y2 [expr {$y1 + $height}]
            if {$port == 0} { set strip_bottom [expr {max($strip_bottom, $height)}] }
        } else {
            set y2 [expr {[$box yMin] - $halo}]
            set y1 [expr {$y2 - $height}]
            if {$port == 0} { set strip_top [expr {max($strip_top, $height)}] }
        }
        make_fence bank${bank}_port$port $members [$box xMin] $y1 [$box xMax] $y2
        set port_strip($bank,$port) [list $y1 $y2]
    }
}

# half-scale lanes in the middle channel
# The half-scale lanes of the four banks pass their sums around a ring and into
# the result serializer, so they gather in one place. Drawn below the south banks
# by the serializer, they take every bank's 32-bit port-0 word across that bank
# row. The fence keeps them in the middle channel, centred on the gap between
# the south banks, where their words arrive.
set members [fence_members {u_array.u_lanes?.g_half*}]
set y1 [expr {[$south_west_bank yMax] + $halo + $strip_bottom}]
set y2 [expr {[$north_west_bank yMin] - $halo - $strip_top}]
set half_width [expr {[fence_width $members [um [expr {$y2 - $y1}]]] / 2}]
set middle_x [expr {([$south_west_bank xMax] + [$south_east_bank xMin]) / 2}]
make_fence half_lanes $members [expr {$middle_x - $half_width}] $y1 [expr {$middle_x + $half_width}] $y2

# the normalizer's input registers below the south-east bank
# They take the pair bus from the serializer in the middle channel. Left free,
# they sat beside the serializer and sent the bus across the south bank row a
# second time, into the normalizer's rows (run r16). A fence at the west end of
# the bank's port-1 strip holds them where the bus comes down the gap. A fence
# that holds a correlation tree too stands clear of the strip, so that the
# bank's port-1 words still leave the macro edge (run r17).
if {$normalizer_input_fence} {
    set members [fence_members $normalizer_input_registers]
    set height [to_dbu $normalizer_input_height]
    set y2 [expr {[lindex $port_strip(2,1) 0] - [to_dbu $normalizer_input_clearance]}]
    set x1 [$south_east_bank xMin]
    make_fence normalizer_input $members $x1 [expr {$y2 - $height}] \
        [expr {$x1 + [fence_width $members $normalizer_input_height]}] $y2
}

# the reporter beside the defect stream's pins
# The FIFO entries feed the output register, whose pins stand on the east edge
# of the south region. With the normalizer's first stage fenced, the placer set
# the FIFO 500 um west of the pins, and the repairs on its entry words did not
# converge after routing (run r17). A fence along the east edge, as high as
# the settings fence, holds the reporter and its own fan-in there.
if {$reporter_fence} {
    set members [fence_members {u_back.u_reporter.*}]
    set x2 [$core xMax]
    set y1 [$core yMin]
    make_fence reporter $members [expr {$x2 - [fence_width $members $settings_height]}] $y1 $x2 \
        [expr {$y1 + [to_dbu $settings_height]}]
}

# the binning's word select beside the binning buffers
# The landing macro's tag runs in a register chain from the fetch engine in the
# lower west channel, and its last stage steers the 128-bit read word into the
# binning buffers beside the pixel pins, in the upper west channel. Left free,
# that stage sat at the west end of the lower channel, and on the grade its
# select net found the 5.5 um strip beside LBF2 full and went 4 mm round, 1.9 ns
# at the first global route. Fenced above LBF2, the chain crosses between the
# channels on a stage with a full clock to spare.
if {$landing_select_fence} {
    set members [fence_members $landing_select_registers]
    if {[dict size $members] == 0} {
        fail "no landing select registers match $landing_select_registers"
    }
    set box [[find_macro *u_lbf2.u_macro] getBBox]
    set x1 [$box xMin]
    set y1 [expr {[$box yMax] + $halo}]
    set height [expr {4 * $row_height}]
    make_fence landing_select $members $x1 $y1 [expr {$x1 + [fence_width $members $height]}] \
        [expr {$y1 + [to_dbu $height]}]
}

# global placement
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density

# the fences have placed their cells
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
if {[info exists mouth_blockage]} {
    odb::dbBlockage_destroy $mouth_blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# scan stitching: flops of one clock domain (source port and edge) follow a
# serpentine through the die and are cut into chains of equal length
proc clock_domain {inst} {
    set edge rise
    if {[regexp {_(df|sdf)[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
        set edge fall
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return "[[lindex $bterms 0] getName] $edge"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK" || $input eq ""} {
                    set input $iterm
                }
            }
        }
        if {$input eq ""} {
            break
        }
        if {[regexp {__(inv|clkinv)} [[$driver getMaster] getName]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set net [$input getNet]
    }
    fail "the clock of [$inst getName] comes from no port"
}

# spare islands, whose flops the chains take
if {$spare_islands eq "placement"} {
    source [file join [file dirname [info script]] place_islands.tcl]
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / [to_dbu $scan_band_height])}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend domains [clock_domain $inst] [list $band $key $inst]
}

# chains per domain: the split that keeps the longest and shortest chain closest
set names [dict keys $domains]
set sizes {}
foreach domain $names {
    lappend sizes [llength [dict get $domains $domain]]
}
proc splits {total parts} {
    if {$parts == 1} {
        return [list [list $total]]
    }
    set result {}
    for {set first 1} {$first <= $total - $parts + 1} {incr first} {
        foreach rest [splits [expr {$total - $first}] [expr {$parts - 1}]] {
            lappend result [concat $first $rest]
        }
    }
    return $result
}
if {[llength $names] > $scan_chain_count} {
    fail "[llength $names] clock domains for $scan_chain_count chains"
}
set best_spread 1e9
foreach split [splits $scan_chain_count [llength $names]] {
    set longest 0
    set shortest 1e9
    foreach size $sizes count $split {
        if {$count > $size} {
            set shortest 0
            continue
        }
        set longest [expr {max($longest, ceil(double($size) / $count))}]
        set shortest [expr {min($shortest, floor(double($size) / $count))}]
    }
    if {$shortest == 0} {
        continue
    }
    set spread [expr {($longest - $shortest) / $longest}]
    if {$spread < $best_spread} {
        set best_spread $spread
        set best_split $split
    }
}

# flops of each domain in serpentine order
set serpentine [dict create]
foreach domain $names {
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set flops [lsort -integer -index 0 $flops]
    set members {}
    foreach entry $flops {
        lappend members [lindex $entry 2]
    }
    dict set serpentine $domain $members
}

proc center_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc flop_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# no chain or segment ends on the first stage of a synchronizer
proc end_off_synchronizer {members} {
    if {![string match $::sync_first_stage_pattern [[lindex $members end] getName]]} {
        return $members
    }
    for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
        if {![string match $::sync_first_stage_pattern [[lindex $members $k] getName]]} {
            set moved [lindex $members $k]
            return [concat [lreplace $members $k $k] [list $moved]]
        }
    }
    fail "a scan segment holds only first stages of synchronizers"
}

# start at the end nearer the scan input
proc arrange {members pin_x} {
    if {abs([center_x [lindex $members end]] - $pin_x) < abs([center_x [lindex $members 0]] - $pin_x)} {
        set members [lreverse $members]
    }
    return [end_off_synchronizer $members]
}

set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lappend ports [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $index]
}

# lockup latch
# Where the best split still leaves the chains too far apart, the lone chain
# of the domain with the shortest chains takes flops of the domain with the
# longest, those nearest its end, behind a lockup latch. The latch shares the
# clock net of the flop before it and is open while that clock is low, so a
# shifted bit reaches the flop behind it half a period after its launch, and
# the shift holds with the two clocks up to half a period apart.
set lockup_master sky130_fd_sc_hd__dlxtn_1
set lockup_domain ""
set donor_domain ""
set tail {}
if {$best_spread > $scan_balance_limit} {
    set shortest 1e9
    set longest 0
    foreach domain $names size $sizes count $best_split {
        set length [expr {double($size) / $count}]
        if {$length < $shortest} {
            set shortest $length
            set lockup_domain $domain
            set lockup_count $count
        }
        if {$length > $longest} {
            set longest $length
            set donor_domain $domain
            set donor_count $count
        }
    }
    if {$lockup_count != 1 || [lindex $lockup_domain 1] ne "rise" || [lindex $donor_domain 1] ne "rise"} {
        fail "chains of $lockup_domain and $donor_domain are too far apart for one lockup latch"
    }

    # the borrowing chain's port, as the domains take the ports in the order of their names
    set index 0
    foreach domain [lsort $names] {
        if {$domain eq $lockup_domain} {
            break
        }
        incr index [lindex $best_split [lsearch -exact $names $domain]]
    }
    set head [arrange [dict get $serpentine $lockup_domain] [lindex $ports $index 0]]

    # as many donor flops as make the borrowing chain as long as the donor's chains
    set donors [dict get $serpentine $donor_domain]
    set borrowed [expr {round(double([llength $donors] - $donor_count * [llength $head]) / ($donor_count + 1))}]
    set nearest {}
    foreach inst $donors {
        lappend nearest [list [flop_distance $inst [lindex $head end]] $inst]
    }
    set pool {}
    foreach entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$borrowed - 1}]] {
        lappend pool [lindex $entry 1]
    }

    # nearest-neighbour walk from the chain's end
    set from [lindex $head end]
    while {[llength $pool] > 0} {
        set best 0
        for {set k 1} {$k < [llength $pool]} {incr k} {
            if {[flop_distance $from [lindex $pool $k]] < [flop_distance $from [lindex $pool $best]]} {
                set best $k
            }
        }
        set from [lindex $pool $best]
        lappend tail $from
        set pool [lreplace $pool $best $best]
    }
    set tail [end_off_synchronizer $tail]

    set taken [dict create]
    foreach inst $tail {
        dict set taken $inst 1
    }
    set kept {}
    foreach inst $donors {
        if {![dict exists $taken $inst]} {
            lappend kept $inst
        }
    }
    dict set serpentine $donor_domain $kept
}

set chains {}
foreach domain $names count $best_split {
    set flops [dict get $serpentine $domain]
    set size [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $size / $count}]
        set last [expr {($chain + 1) * $size / $count - 1}]
        lappend chains [list $domain [lrange $flops $first $last]]
    }
}

# chains take the scan ports domain by domain in the order of the domains' names,
# and within a domain in the order of their place from west to east
set ordered {}
foreach domain [lsort $names] {
    set group {}
    foreach chain $chains {
        lassign $chain chain_domain members
        if {$chain_domain ne $domain} {
            continue
        }
        set sum 0
        foreach inst $members {
            incr sum [center_x $inst]
        }
        lappend group [list [expr {$sum / [llength $members]}] $domain $members]
    }
    set ordered [concat $ordered [lsort -integer -index 0 $group]]
}

proc q_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "# scan chains written by flow/place.tcl"
set lengths {}
foreach chain $ordered port $ports {
    lassign $chain center domain members
    set index [lindex $port 1]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set members [arrange $members [lindex $port 0]]

    set previous $scan_in
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst "scan_link_[$inst getId]"]
    }

    set segment {}
    if {$domain eq $lockup_domain} {
        set last [lindex $members end]
        set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$index"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_q_$index"]
        [$lockup findITerm Q] connect $previous
        lassign [$last getLocation] x1 y1
        lassign [[lindex $tail 0] getLocation] x2 y2
        $lockup setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $lockup setPlacementStatus PLACED
        foreach inst $tail {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst "scan_link_[$inst getId]"]
        }
        set segment $tail
        puts [format "place: chain %d ends with %d %s flops behind %s, %.1f um from its last %s flop" \
            $index [llength $tail] [lindex $donor_domain 0] [$lockup getName] \
            [um [flop_distance $last [lindex $tail 0]]] [lindex $domain 0]]
    }

    # the scan output's driver takes the chain end in place of its tie
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$index"]
        [$buffer findITerm X] connect $scan_out
        [$buffer findITerm A] connect $previous
    } elseif {[[[$driver getInst] getMaster] findMTerm A] ne "NULL"} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        $driver disconnect
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$index"]
        [$buffer findITerm X] connect $scan_out
        [$buffer findITerm A] connect $previous
    }

    # a chain with a lockup lists it and the segment behind it after its own flops
    set length [expr {[llength $members] + [llength $segment]}]
    lappend lengths $length
    puts $chain_file "chain $index [lindex $domain 0] [lindex $domain 1] $length scan_in\[$index\] scan_out\[$index\]"
    foreach inst $members {
        puts $chain_file "  [$inst getName]"
    }
    if {[llength $segment] > 0} {
        puts $chain_file "lockup scan_lockup_$index [lindex $domain 0]"
        puts $chain_file "segment [lindex $donor_domain 0] [lindex $donor_domain 1] [llength $segment]"
        foreach inst $segment {
            puts $chain_file "  [$inst getName]"
        }
    }
}
close $chain_file

# ties left without loads go
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "place: %d scan chains over %d clock domains, %d to %d flops, spread %.1f%%" \
    [llength $lengths] [llength $names] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

connect_supplies
save_stage global_place

# ports and limits
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_master
# the port buffers stay: sign-off wants a buffer between every port and its
# logic, and the timing repair had removed that of pix_rst_n
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match $port_buffer_master [[[$iterm getInst] getMaster] getName]]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
if {$reset_tree} {
    source [file join $flow_dir reset_tree.tcl]
}
if {$scan_enable_tree} {
    source [file join $flow_dir scan_enable_tree.tcl]
}
repair_limits

# detailed placement
detailed_placement

# spare cells in two groups, inputs tied low
proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc cone_cells {patterns direction} {
    set cells [dict create]
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend frontier $inst
                break
            }
        }
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} {
                    continue
                }
                set reached {}
                if {$direction eq "in" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $::fence_stop_pins} {
                    set reached [driving_cell [$iterm getNet]]
                } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                    foreach sink [[$iterm getNet] getITerms] {
                        if {[$sink isInputSignal]} {
                            lappend reached [$sink getInst]
                        }
                    }
                }
                foreach cell $reached {
                    if {![dict exists $cells [$cell getId]] && ![is_register $cell]} {
                        dict set cells [$cell getId] $cell
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $cells]
}
set spare_groups [list [cone_cells $spare_load_registers out] [cone_cells $spare_fan_in_registers in]]
set spare_spots {}
foreach group $spare_groups title {"loads of the window load select's registers" "fan-in of the fetch grant's registers"} {
    if {[llength $group] == 0} {
        fail "no cells in the $title, which place the spares"
    }
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend spare_spots [list $x $y]
    puts [format "place: spares at (%.0f, %.0f) um, the mean place of %d cells, the %s" [um $x] [um $y] [llength $group] $title]
}
# Every placed cell is locked while the spares are placed, so that they take
# free sites beside their spot and move no cell of the logic.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set spares 0
foreach spot $spare_spots group {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_tie_low_$group]
    [$tie findITerm LO] connect $tie_net
    $tie setLocation {*}$spot
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach {master count} $spare_cells {
        for {set k $group} {$k < $count} {incr k 2} {
            set spare [odb::dbInst_create $block [$db findMaster $master] "spare_${spares}"]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $spare setLocation {*}$spot
            $spare setPlacementStatus PLACED
            $spare setDoNotTouch 1
            incr spares
        }
    }
}
puts "place: $spares spare cells"
connect_supplies
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose -report_file_name [file join $build_dir reports place_check.rpt]
check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns
report_design_area
save_stage place
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]

# congestion estimate of the placement; the routes are not kept
global_route -allow_congestion -congestion_report_file [file join $build_dir reports congestion.rpt]
