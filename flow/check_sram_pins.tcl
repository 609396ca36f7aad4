source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# every SRAM input pin but the clocks must be driven from a flop with no
# asynchronous set or reset, through buffers and inverters at most, so that a
# reset asserted between clock edges cannot move a pin under an access
set database [file join $build_dir place.odb]
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
read_db $database
set misses 0
set checked 0

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc is_pass_through {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc asynchronous_pins {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[lsearch -exact {RESET_B SET_B} [$mterm getName]] >= 0} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [regexp {^clk[01]$} $pin]} {
            continue
        }
        incr checked
        set source [driver_of $iterm]
        set depth 0
        while {$source ne "" && [is_pass_through [[$source getInst] getMaster]] && $depth < 16} {
            set input ""
            foreach candidate [[$source getInst] getITerms] {
                if {[$candidate isInputSignal]} {
                    set input $candidate
                }
            }
            set source [driver_of $input]
            incr depth
        }
        set label "[$inst getName]/$pin"
        if {$source eq ""} {
            puts "MISS: $label has no driving cell"
            incr misses
            continue
        }
        set master [[$source getInst] getMaster]
        if {![$master isSequential]} {
            puts "MISS: $label is driven by logic ([$master getName] [[$source getInst] getName])"
            incr misses
        } elseif {[llength [asynchronous_pins $master]] > 0} {
            puts "MISS: $label is driven by [[$source getInst] getName], a flop with [asynchronous_pins $master]"
            incr misses
        }
    }
}

if {$checked == 0} {
    puts "MISS: no SRAM input pin found"
    incr misses
}
if {$misses > 0} {
    puts "SRAM pin check: $misses of $checked pins miss"
    exit 1
}
puts "SRAM pin check: all $checked pins driven from flops without asynchronous reset"
