source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set report $::env(REPORTS_DIR)/5_5_eco.rpt

# constraints with the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Sign-off's own SPEF files are read where they are given, one for each corner, so that the
# repair sees the slacks that sign-off reported. Otherwise the layout is extracted here.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
    # extraction annotates the timer correctly only once its SPEF is read back for each corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_5_eco_before.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_before.spef
    }
}

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# clock trunks that the router took off M6 and M7 away from their pins
source $::env(TRUNK_LAYERS_TCL)
source $::env(PROJECT_ROOT)/flow/eco_trunks.tcl
set off_trunks [trunks_off_layers $trunks 1.0]

set before [format "before: setup %.2f, hold %.2f, slew and capacitance %d, clock trunks off M6 and M7 %d" \
    $setup_slack $hold_slack $limits [llength $off_trunks]]
puts $before

if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $limits == 0 && [llength $off_trunks] == 0} {
    set channel [open $report w]
    puts $channel $before
    puts $channel "no change"
    close $channel
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
    exit
}

# cells before the edit
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Each repair runs only where the extracted layout misses, so that a clean side keeps its cells
# and wires.
remove_fillers
global_route -start_incremental
if {$limits > 0} {
    repair_design
}
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
}
if {$hold_slack < $hold_margin} {
    set hold_cells [expr {[info exists ::env(HOLD_REPAIR_CELLS)] ? $::env(HOLD_REPAIR_CELLS) : ""}]
    if {$hold_cells ne ""} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS)
    if {$hold_cells ne ""} { set_dont_use $hold_cells }
}

# new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new, resized or moved cells"

# only the changed cells move in legalization
source $::env(PROJECT_ROOT)/flow/padding.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 906 "Placement violations [check_placement -verbose]."

# wires of every net on a changed cell, and of the clock trunks off their layers, are routed anew
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net $off_trunks { dict set nets [$net getName] $net }
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/5_5_cells.txt eco

# the final report times the extracted result
set channel [open $report w]
puts $channel $before
puts $channel "[llength $changed] new, resized or moved cells, [dict size $nets] nets routed again"
close $channel
