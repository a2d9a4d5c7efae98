source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_6_arcs.rpt w]
set tolerance [expr {[info exists ::env(ARCS_TOLERANCE_PS)] ? $::env(ARCS_TOLERANCE_PS) : 1.0}]
set slow [lindex $::env(CORNERS) 0]

# constraints with the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
read_extraction 5_6_arcs_before

# ports whose timing follows the full adder's carry-to-sum arc
# The timing model writer leaves out the kit full adder's arc from output CON to output SN, so a
# port whose worst path takes that arc gets a model with more slack than the block has. Each port
# is timed at the slow corner with and without the arc.
proc worst {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -scenes $::slow] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc port_slacks {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        if {[get_property $port direction] eq "input"} {
            dict set slacks $name [list [worst -from $port -path_delay max] [worst -from $port -path_delay min]]
        } else {
            dict set slacks $name [list [worst -to $port -path_delay max] [worst -to $port -path_delay min]]
        }
    }
    return $slacks
}
proc arc_costs {} {
    set with [port_slacks]
    set_disable_timing -from CON -to SN [get_lib_cells */FAx1_ASAP7_75t_*]
    set without [port_slacks]
    unset_disable_timing -from CON -to SN [get_lib_cells */FAx1_ASAP7_75t_*]
    set costs [dict create]
    dict for {name pair} $with {
        foreach kind {max min} slack $pair other [dict get $without $name] {
            if {$slack eq "" || $other eq ""} continue
            dict set costs $name $kind [list $slack $other [expr {$other - $slack}]]
        }
    }
    return $costs
}
proc report_costs {when costs} {
    set found {}
    dict for {name kinds} $costs {
        dict for {kind triple} $kinds {
            lassign $triple slack other cost
            if {abs($cost) > $::tolerance} {
                puts $::report [format "%-6s %-16s %s slack %8.2f ps, %8.2f ps without the arc, cost %+6.2f ps" \
                    $when $name $kind $slack $other $cost]
                lappend found $name
            }
        }
    }
    puts $::report [format "%-6s %d ports move by more than %.1f ps without the arc" $when [llength [lsort -unique $found]] $::tolerance]
    return [lsort -unique $found]
}
set ports [report_costs before [arc_costs]]
puts $report [format "before worst slack of the block: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# full adders in the combinational cones of those ports
# The walk stops at registers, latches, clock gates and macros.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}
set adders {}
foreach name $ports {
    set bterm [$block findBTerm $name]
    set seen [dict create]
    set queue [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [sequential $inst]} continue
            dict set seen [$inst getName] 1
            if {[string match FAx1_* [[$inst getMaster] getName]]} { lappend adders [$inst getName] }
            foreach next [$inst getITerms] {
                if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                if {[$next getNet] ne "NULL"} { lappend queue [$next getNet] }
            }
        }
    }
}
set adders [lsort -unique $adders]

# cells and places before the edit
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# the sum from two XOR gates
# The adder keeps its carry output where that drives a load, and goes where it does not.
set touched [dict create]
foreach name $adders {
    set adder [$block findInst $name]
    regexp {^FAx1_(.*)$} [[$adder getMaster] getName] -> flavor
    foreach pin {A B CI CON SN} { set pins($pin) [[$adder findITerm $pin] getNet] }
    lassign [$adder getLocation] x y

    set half [odb::dbNet_create $block "${name}_half_sum"]
    set xor [odb::dbInst_create $block [$db findMaster XOR2x1_$flavor] "${name}_half"]
    [$xor findITerm A] connect $pins(A)
    [$xor findITerm B] connect $pins(B)
    [$xor findITerm Y] connect $half
    set xnor [odb::dbInst_create $block [$db findMaster XNOR2x1_$flavor] "${name}_sum"]
    [$xnor findITerm A] connect $half
    [$xnor findITerm B] connect $pins(CI)
    [$adder findITerm SN] disconnect
    [$xnor findITerm Y] connect $pins(SN)
    foreach inst [list $xor $xnor] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    set carry_loads 0
    if {$pins(CON) ne "NULL"} {
        foreach iterm [$pins(CON) getITerms] { if {[$iterm isInputSignal]} { incr carry_loads } }
        incr carry_loads [llength [$pins(CON) getBTerms]]
    }
    set kept [expr {$carry_loads > 0 ? "carry kept for $carry_loads loads" : "removed, its carry drives nothing"}]
    if {!$carry_loads} {
        foreach iterm [$adder getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $adder
        if {$pins(CON) ne "NULL"} { odb::dbNet_destroy $pins(CON) }
    }
    foreach pin {A B CI SN} { dict set touched [$pins($pin) getName] $pins($pin) }
    if {$carry_loads} { dict set touched [$pins(CON) getName] $pins(CON) }
    dict set touched [$half getName] $half
    puts $report [format "adder %-10s %-18s sum from %s and %s, adder %s" $name [lindex [dict get $cells $name] 0] \
        [[$xor getMaster] getName] [[$xnor getMaster] getName] $kept]
}
puts $report "[llength $adders] adders changed"

# only the new cells move in legalization
source $::env(PROJECT_ROOT)/flow/padding.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 907 "Placement violations [check_placement -verbose]."
set moved 0
foreach inst $locked {
    if {[list [[$inst getMaster] getName] [$inst getLocation]] ne [dict get $cells [$inst getName]]} { incr moved }
}
if {$moved} { utl::error FLW 908 "$moved cells that the edit did not touch moved in legalization" }

# wires of the touched nets, with the clock trunks held to M6 and M7
source $::env(TRUNK_LAYERS_TCL)
source $::env(PROJECT_ROOT)/flow/eco_trunks.tcl
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_arcs_drc.rpt -droute_end_iter 64 -verbose 1
if {[llength [trunks_off_layers $trunks 1.0]]} { utl::error FLW 909 "clock trunks off M6 and M7 after the edit" }

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing after the edit
read_extraction 5_6_arcs_after
set left [report_costs after [arc_costs]]
puts $report [format "after  worst slack of the block: setup %.2f ps, hold %.2f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
if {[llength $left]} { utl::error FLW 910 "ports still follow the carry-to-sum arc: $left" }

orfs_write_db $::env(RESULTS_DIR)/5_6_arcs.odb
source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/5_6_cells.txt arcs
