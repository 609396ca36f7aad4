# scan enable tree
# The scan enable reaches every scan flop. Left to the repairs, it took some
# 1,500 buffers, and a few of their nets joined the two west channels round a
# macro row. On crowded global routes those nets went far round, and their
# slews set off repairs across the whole die (run r17). The net is built as a
# tree by region instead, with its root beside the port.

set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    fail "scan enable tree: no net on port $scan_enable_port"
}
set scan_net [$scan_port getNet]

# Scan enable pins behind the buffers and inverter pairs that placement put
# on the net, which go. A pin behind an odd number of inverters would take
# the enable inverted.
proc scan_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind]} {
            lappend ::scan_old_buffers $inst
            set output [expr {[string match *inv $kind] ? "Y" : "X"}]
            set next [expr {[string match *inv $kind] ? !$inverted : $inverted}]
            lappend sinks {*}[scan_sinks [[$inst findITerm $output] getNet] $next]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && $inverted} {
            fail "scan enable tree: [$inst getName]/SCE takes the enable inverted"
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            lappend sinks $iterm
        } else {
            fail "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] on $::scan_enable_port is no scan enable pin"
        }
    }
    return $sinks
}
set scan_old_buffers {}
set scan_pins [scan_sinks $scan_net 0]
foreach iterm $scan_pins {
    $iterm disconnect
}
# A repair buffer on the port's net can be of the port buffers' master, which
# placement holds as dont_touch (the grade of run r20).
foreach inst $scan_old_buffers {
    set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $scan_pins] scan enable pins on [$scan_net getName], [llength $scan_old_buffers] buffers taken out"

set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
set tree_title "scan enable tree"
set tree_prefix scan_enable
set tree_sinks $scan_pins
set tree_source $scan_net
set tree_root_at [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
# Four times the reset's pins: stronger leaves, and stronger repeaters at
# shorter steps on the trunk. The tree is left open to the repairs, which may
# mend a net that the routes send round.
set tree_root_master sky130_fd_sc_hd__buf_16
set tree_trunk_master sky130_fd_sc_hd__buf_16
set tree_region_master sky130_fd_sc_hd__buf_16
set tree_leaf_master sky130_fd_sc_hd__buf_12
set tree_leaf_fanout 32
set tree_leaf_span 250.0
set tree_region_fanout 12
set tree_region_span 600.0
set tree_trunk_fanout 3
set tree_trunk_span 600.0
set tree_trunk_step 200.0
set tree_dont_touch 0
source [file join $flow_dir signal_tree.tcl]
