# pixel reset tree
# The released pixel reset leaves the bypass mux behind the reset synchronizer
# for every pixel register with an asynchronous reset or set. Left to the
# repairs, it became a chain of some 25 buffers in series. Here the buffers that
# global placement put on it are taken out, and the net is built again as a
# tree: leaf buffers at clusters of registers, region buffers for the channels
# that the macros leave, and repeaters from a root at the mux to each region
# buffer. Every cell and net of the tree is dont_touch, so that the later
# repairs keep it as built.

set reset_sync_pattern {u_pix_reset.stage2_q*}

# released net, from the synchronizer's second stage through the mux
set reset_sync {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [$inst getName]]} {
        lappend reset_sync $inst
    }
}
if {[llength $reset_sync] != 1} {
    fail "reset tree: [llength $reset_sync] cells match $reset_sync_pattern"
}
set reset_mux {}
foreach iterm [[[[lindex $reset_sync 0] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_mux [$iterm getInst]
    }
}
if {[llength $reset_mux] != 1} {
    fail "reset tree: [llength $reset_mux] muxes behind [[lindex $reset_sync 0] getName]"
}
set reset_mux [lindex $reset_mux 0]
set released [[$reset_mux findITerm X] getNet]

# registers behind the buffers already on the net
proc reset_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend ::reset_old_buffers $inst
            lappend sinks {*}[reset_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend sinks $iterm
        } else {
            fail "reset tree: [$inst getName]/[[$iterm getMTerm] getName] on the released reset is no reset pin"
        }
    }
    return $sinks
}
set reset_old_buffers {}
set sinks [reset_sinks $released]
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $reset_old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "reset tree: [llength $sinks] reset pins on [$released getName] behind [$reset_mux getName],\
 [llength $reset_old_buffers] buffers taken out"

# the tree, from a root beside the mux
set tree_title "reset tree"
set tree_prefix pix_reset
set tree_sinks $sinks
set tree_source $released
set tree_root_at [$reset_mux getLocation]
set tree_root_master sky130_fd_sc_hd__buf_16
set tree_trunk_master sky130_fd_sc_hd__buf_12
set tree_region_master sky130_fd_sc_hd__buf_16
set tree_leaf_master sky130_fd_sc_hd__buf_8
set tree_leaf_fanout 32
set tree_leaf_span 250.0
set tree_region_fanout 12
set tree_region_span 600.0
set tree_trunk_fanout 3
set tree_trunk_span 600.0
set tree_trunk_step 300.0
set tree_dont_touch 1
source [file join $flow_dir signal_tree.tcl]
