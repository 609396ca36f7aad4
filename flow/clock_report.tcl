source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# targets of the specification, at every corner
set insertion_limit 3.5
set skew_limit 0.6
set port_offset_limit 0.25
set limited_clock pix_clk

set database [file join $build_dir cts.odb]
if {[info exists ::env(CLOCK_DATABASE)]} {
    set database $::env(CLOCK_DATABASE)
}
set fast_lib $::env(FAST_LIB)
set typical_lib $::env(TYPICAL_LIB)
set_thread_count $thread_count
define_corners slow typical fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner typical $typical_lib
read_liberty -corner typical $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $database
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__clkbuf*"]] == 0} {
    fail "$database holds no clock tree"
}
if {[[[$block findBTerm pix_clk] getNet] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file [file join $::env(RCX_DIR) rules.openrcx.sky130A.max.calibre]
} else {
    estimate_parasitics -placement
}

# latency of a clock pin, midway between its early and late arrival
proc latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# sinks: register clock pins, and the SRAM clock pins, without the clock gates
set registers [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *sdlclkp* [get_property $cell ref_name]]} {
        continue
    }
    set clock [clock_of $pin]
    if {$clock ne ""} {
        dict lappend registers $clock $pin
    }
}
set macro_pins [dict create]
foreach inst [macro_instances] {
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$name"]
        if {$pin ne "" && [clock_of $pin] ne ""} {
            dict lappend macro_pins [clock_of $pin] $pin
        }
    }
}

# registers on port paths: the first behind each timed input, the last before each output
# clocks, resets and scan carry no port budget of the function
set skipped {pix_clk fab_clk pix_rst_n fab_rst_n test_mode scan_*}
proc skipped {port} {
    foreach pattern $::skipped {
        if {[string match $pattern [get_full_name $port]]} {
            return 1
        }
    }
    return 0
}
set port_registers [dict create]
foreach port [all_inputs] {
    if {[skipped $port]} {
        continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
            dict set port_registers [get_full_name $pin] $pin
        }
    }
}
foreach port [all_outputs] {
    if {[skipped $port]} {
        continue
    }
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            dict set port_registers [get_full_name $start] $start
        }
    }
}

set misses 0
proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}

puts [format "%-7s %-8s %6s %6s %9s %7s %6s %11s" corner clock sinks sram insertion skew ports "port offset"]
foreach corner {slow typical fast} {
    dict for {clock pins} $registers {
        set times {}
        foreach pin $pins {
            set time [latency $pin $clock $corner]
            if {$time ne ""} {
                dict set times [get_full_name $pin] $time
            }
        }
        if {[dict size $times] == 0} {
            miss "$clock has no propagated arrival at its registers at $corner"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set all [dict values $times]
        set sram_count 0
        if {[dict exists $macro_pins $clock]} {
            foreach pin [dict get $macro_pins $clock] {
                set time [latency $pin $clock $corner]
                if {$time eq ""} {
                    miss "[get_full_name $pin] has no arrival at $corner"
                    continue
                }
                lappend all $time
                incr sram_count
            }
        }
        set insertion [tcl::mathfunc::max {*}$all]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]

        set worst_offset 0.0
        set worst_pin ""
        set port_count 0
        dict for {name pin} $port_registers {
            if {![dict exists $times $name]} {
                continue
            }
            incr port_count
            set offset [expr {[dict get $times $name] - $mean}]
            if {abs($offset) > abs($worst_offset)} {
                set worst_offset $offset
                set worst_pin $name
            }
            if {abs($offset) > $port_offset_limit} {
                miss [format "%s at %s: port register %s lies %+.3f ns from the mean %.3f ns" \
                    $clock $corner $name $offset $mean]
            }
        }
        puts [format "%-7s %-8s %6d %6d %9.3f %7.3f %6d %+11.3f  %s" $corner $clock [dict size $times] \
            $sram_count $insertion $skew $port_count $worst_offset $worst_pin]
        if {$clock eq $limited_clock} {
            if {$insertion > $insertion_limit} {
                miss [format "%s at %s: insertion delay %.3f ns over %.1f ns" $clock $corner $insertion $insertion_limit]
            }
            if {$skew > $skew_limit} {
                miss [format "%s at %s: skew %.3f ns over %.1f ns, SRAM clock pins included" $clock $corner $skew $skew_limit]
            }
        }
    }
}

if {$misses > 0} {
    puts "clock report: $misses misses"
    exit 1
}
puts "clock report: all targets met"
