# freed-pointer output stage: the register also loads from the merge when it is taken with the
# FIFO empty
# The plan (eco/free_output_plan.py) names the terms by what they compute, the pins that read them
# and the spare logic that makes the changed terms. Spares are taken nearest their loads, and each
# input takes the copy of its term whose driver lies nearest. No cell is added, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_free_output.rpt w]

# plan
set plan [open $::env(ECO_PLAN)]
set copies [dict create]
set gates {}
set moves {}
while {[gets $plan line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net { dict set copies [lindex $fields 1] [lrange $fields 2 end] }
        gate { lappend gates [lrange $fields 1 end] }
        move { lappend moves [lrange $fields 1 end] }
        default { utl::error FLW 930 "unread plan line: $line" }
    }
}
close $plan
if {![llength $gates] || ![llength $moves]} { utl::error FLW 931 "the plan names no gate or no move" }

# endpoints: the registers whose data pins the moved pins reach
proc fanout_registers {inst} {
    set found {}
    set pending [list $inst]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[[$next getMaster] isSequential]} {
                    if {[[$load getMTerm] getName] eq "D"} { dict set found [$next getName] 1 }
                } else {
                    lappend pending $next
                }
            }
        }
    }
    dict keys $found
}
set endpoints {}
foreach move $moves {
    set inst [$block findInst [lindex $move 0]]
    if {$inst eq "NULL"} { utl::error FLW 932 "no instance [lindex $move 0]" }
    foreach name [fanout_registers $inst] {
        if {$name ni $endpoints} { lappend endpoints $name }
    }
}
set endpoints [lsort $endpoints]

# slack by corner at the endpoints and on the free_ready paths, on extracted parasitics
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
proc path_slack {corner kind args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -scenes $corner -path_delay $kind] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc report_slacks {report when} {
    global endpoints
    foreach corner $::env(CORNERS) {
        foreach name $endpoints {
            set pin [get_pins "[string map {\[ \\\[ \] \\\]} $name]/D"]
            set setup [path_slack $corner max -to $pin]
            set hold [path_slack $corner min -to $pin]
            puts $report [format "%-6s %-8s %-44s setup %7.1f ps  hold %7.1f ps" $when $corner $name $setup $hold]
            dict set ::slacks $when $corner $name [list $setup $hold]
        }
        set setup [path_slack $corner max -from [get_ports free_ready] -group_path_count 1000 -endpoint_path_count 1]
        set hold [path_slack $corner min -from [get_ports free_ready] -group_path_count 1000 -endpoint_path_count 1]
        puts $report [format "%-6s %-8s %-44s setup %7.1f ps  hold %7.1f ps" $when $corner "every path from free_ready" $setup $hold]
        dict set ::slacks $when $corner free_ready [list $setup $hold]
    }
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
report_slacks $report before

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# spares
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
        dict lappend spares $kind $inst
        if {[string match inv* $kind]} { dict lappend spares inv $inst }
    }
}
set used {}
proc take_spare {kind place} {
    upvar #0 spares spares used used
    set best ""
    if {[dict exists $spares $kind]} {
        foreach inst [dict get $spares $kind] {
            if {$inst in $used} continue
            set here [distance [centre $inst] $place]
            if {$best eq "" || $here < $best_distance} {
                set best $inst
                set best_distance $here
            }
        }
    }
    if {$best eq ""} { utl::error FLW 933 "no spare $kind left" }
    lappend used $best
    return $best
}

# rewiring
set touched [dict create]
proc touch {net} {
    upvar #0 touched touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# the copy of a term whose driver lies nearest a place
proc term_net {term place} {
    upvar #0 copies copies role_nets role_nets block block
    if {[dict exists $role_nets $term]} { return [dict get $role_nets $term] }
    if {![dict exists $copies $term]} { utl::error FLW 934 "the plan has no copy of $term" }
    set best ""
    foreach name [dict get $copies $term] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 935 "no net $name for $term" }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set here [distance [centre [$iterm getInst]] $place]
            if {$best eq "" || $here < $best_distance} {
                set best $net
                set best_distance $here
            }
        }
    }
    if {$best eq ""} { utl::error FLW 936 "no driven copy of $term" }
    return $best
}

# cells and places before the change
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# new nets first, so that the moved pins and the spares' inputs can name them
set role_nets [dict create]
foreach gate $gates {
    set role [lindex $gate 0]
    dict set role_nets $role [odb::dbNet_create $block "eco_free_$role"]
    touch [dict get $role_nets $role]
}

# moved pins
set loads [dict create]
foreach move $moves {
    lassign $move inst_name pin old_name role
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        utl::error FLW 937 "$inst_name/$pin is not on $old_name"
    }
    join_pin $inst $pin [dict get $role_nets $role]
    dict lappend loads $role [centre $inst]
    puts $report [format "moved pin %-28s %-16s from %-12s to %s" "$inst_name/$pin" [[$inst getMaster] getName] $old_name "eco_free_$role"]
}

# spares, each beside its loads, in the plan's order
foreach gate $gates {
    set role [lindex $gate 0]
    set kind [lindex $gate 1]
    if {![dict exists $loads $role]} { utl::error FLW 938 "$role drives nothing" }
    set place [mean_place [dict get $loads $role]]
    set inst [take_spare $kind $place]
    $inst setDoNotTouch 0
    set here [centre $inst]
    foreach input [lrange $gate 2 end] {
        lassign [split $input =] pin term
        if {$term eq "high"} {
            regexp {^spare_g([0-9]+)_} [$inst getName] -> group
            set net [[[$block findInst "spare_g${group}_tiehi"] findITerm H] getNet]
            if {[[$inst findITerm $pin] getNet] ne $net} { join_pin $inst $pin $net }
            continue
        }
        join_pin $inst $pin [term_net $term $here]
        dict lappend loads $term $here
    }
    join_pin $inst Y [dict get $role_nets $role]
    $inst setDoNotTouch 1
    set far 0
    foreach load [dict get $loads $role] {
        set far [expr {max($far, [distance $here $load])}]
    }
    puts $report [format "spare %-22s %-12s for %-18s at %7.2f %7.2f um, %5.2f um from its nearest load, %5.2f um from its farthest" \
        [$inst getName] [[$inst getMaster] getName] $role [expr {double([lindex $here 0]) / $dbu}] \
        [expr {double([lindex $here 1]) / $dbu}] \
        [expr {double([::tcl::mathfunc::min {*}[lmap load [dict get $loads $role] {distance $here $load}]]) / $dbu}] \
        [expr {double($far) / $dbu}]]
}
dict for {name net} $touched {
    if {[string match spare_g*_hi $name] || [string match spare_g*_lo $name]} { $net setDoNotTouch 1 }
}

# no cell added, removed or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells]} {
    utl::error FLW 939 "$changed cells changed, [expr {[llength [$block getInsts]] - [dict size $cells]}] added"
}

# routing of the touched nets, with the clock trunks held to M6 and M7
source $::env(TRUNK_LAYERS_TCL)
source $::env(PROJECT_ROOT)/flow/eco_trunks.tcl
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_free_output_drc.rpt -droute_end_iter 64 -verbose 1

for {set pass 1} {$pass <= 2} {incr pass} {
    set off_trunks [trunks_off_layers $trunks 1.0]
    puts $report "trunk pass $pass: [llength $off_trunks] clock trunk nets off M6 and M7"
    if {[llength $off_trunks] == 0} break
    global_route -start_incremental
    foreach net $off_trunks {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_free_output_drc_trunks.rpt -droute_end_iter 64 -verbose 1
}
if {[llength [trunks_off_layers $trunks 1.0]]} { utl::error FLW 940 "clock trunks stay off M6 and M7" }

# timing after the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_changed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_changed.spef
}
report_slacks $report after
set missed 0
dict for {corner names} [dict get $::slacks after] {
    dict for {name pair} $names {
        lassign $pair setup hold
        if {$setup < 0 || $hold < 0} {
            puts $report "MISSED: $corner $name setup $setup ps hold $hold ps"
            incr missed
        }
    }
}
puts $report [format "worst slack of the block after the change: setup %.1f ps, hold %.1f ps, %d endpoint checks missed" \
    [sta::worst_slack -max] [sta::worst_slack -min] $missed]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
