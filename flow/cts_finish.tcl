source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# net at the root of a clock net, through buffers and inverters only
proc clock_source_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_or_inverter [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# late rising clock arrival at a pin at the slow corner, from the timer's report
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

# SRAM clock buffers
# A leaf is a net of the built tree that reaches register clock pins and that comes from the
# SRAM's own clock net through buffers alone, so no clock gate lies between them. The tree also
# drives a few registers near its root, so of the leaves within reach of the SRAM the one whose
# registers are clocked nearest the median of all leaves is taken. The SRAM clock pin (25 fF) is
# too heavy for a leaf, which then missed the slew and insertion limits, so each SRAM gets a buffer
# of its own beside the pin, driven from the chosen leaf's parent net like a sibling leaf.
set reach 30000
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer_or_inverter [$driver getInst]]} continue
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { set sink $iterm; break }
    }
    if {$sink eq ""} continue
    set arrival [clock_arrival [sta::db_to_sta_pin $sink]]
    if {$arrival eq ""} continue
    lappend leaves [list $net [$driver getInst] [[clock_source_net $net] getName] $arrival]
}
set arrivals [lsort -real [lmap leaf $leaves { lindex $leaf 3 }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "clock leaves: [llength $leaves], median register arrival $median"

set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halo [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set parents_used {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    set source [$property getValue]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e30
    foreach leaf $leaves {
        lassign $leaf net driver root arrival
        if {$root ne $source} continue
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        # far leaves only serve when none is within reach, and a parent net takes one SRAM if it can
        set cost [expr {abs($arrival - $median) + ($distance > $reach ? 1e6 + $distance : 0) \
            + 50.0 * [llength [lsearch -all $parents_used [$parent getName]]]}]
        if {$cost < $best_cost} { set best $parent; set best_leaf $net; set best_cost $cost; set best_distance $distance; set best_arrival $arrival }
    }
    if {$best eq ""} { utl::error FLW 904 "no register leaf of $source for [$inst getName]" }
    lappend parents_used [$best getName]

    # buffer outside the halo, on the side of the pin
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {[$box xMin] - $halo - [$sram_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo}]
    }
    set name "clkbuf_sram_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    $buffer setLocation $buffer_x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "${name}_clk"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    puts [format "sram clock: %s from %s beside %s, %.1f um from its driver, registers at %s" [$inst getName] \
        [$best getName] [$best_leaf getName] [expr {$best_distance / 1000.0}] $best_arrival]
}
global_connect

# scan chains in clock-leaf order
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# timing with the built tree
# The constraints are read again so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
# Setup is repaired first. Hold repair then may use the kit's hold cells, which the flow's pattern
# for small cells bars from every other repair.
repair_timing_helper -setup
set hold_cells [expr {[info exists ::env(HOLD_REPAIR_CELLS)] ? $::env(HOLD_REPAIR_CELLS) : ""}]
if {$hold_cells ne ""} { unset_dont_use $hold_cells }
repair_timing_helper -hold
if {$hold_cells ne ""} { set_dont_use $hold_cells }
detailed_placement
optimize_mirroring
utl::info FLW 905 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_repair.rpt
report_worst_slack -max -digits 2 > $report
report_tns -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -min -digits 2 >> $report
report_clock_skew -digits 2 >> $report
report_clock_latency -digits 2 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 3 -digits 2 >> $report

source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/4_cells.txt cts
