# error counters: an event in the cycle of a clearing write counts
# Bit 0 of each counter takes next = old | (clear & !rst & event), built from spare gates ahead of
# the flop's data pin: a NAND2 of the clear term and the reset's inverse, the event's inverse, an
# inverter on the old next state, and an OAI21 that joins them. The clear term is an existing net
# that is clear | rst, so the NAND2 with !rst leaves the clear alone, and a core reset still wins.
# Only spare pins, the flop's data pin and the nets on them change, and no cell is added, removed
# or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_counters.rpt w]

# slack at the data pins of the changed flops, on the release's extracted layout and after the change
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
proc data_pin {index} {
    get_pins "u_apb_regs.err_count\[$index\]\[0\]\$_SDFFE_PP0P_/D"
}
proc report_slacks {report when} {
    foreach index {0 1 2 3 4 5 6} {
        set pin [data_pin $index]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $report [format "%s: counter %d bit 0 data pin, setup %.1f ps, hold %.1f ps" $when $index $setup $hold]
        dict set ::slacks $when $index [list $setup $hold]
    }
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
report_slacks $report before

# signals by source: a synthesized gate or a register, the pin that drives, and the inversions
# from it. Each counter names its clear term (clear | rst, or !clear where the netlist has only
# that), the two parts of its event or the flop whose QN is the event's inverse.
set reset {{u_core_rst_sync.rst$_DFF_P_} QN 0}
set counters {
    0 {clear {_061256_ Y 0} event {{_052106_ Y 0} {_061253_ Y 0}}}
    1 {clear_inverse {_061303_ Y 0} event {{_048268_ Y 0} {_048244_ Y 1}}}
    2 {clear {_061367_ Y 0} event_inverse {{u_copy_walker.err_list_long$_SDFF_PP0_} QN 0}}
    3 {clear {_061428_ Y 0} event_inverse {{u_copy_walker.err_list_short$_SDFF_PP0_} QN 0}}
    4 {clear {_061479_ Y 0} event_inverse {{u_copy_walker.err_queue_range$_SDFF_PP0_} QN 0}}
    5 {clear {_061530_ Y 0} event_inverse {{u_refcount.err_out$_SDFF_PP0_} QN 0}}
    6 {clear {_061596_ Y 0} event_inverse {{u_credit_ledger.err_credit$_SDFF_PP0_} QN 0}}
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the copy of a signal nearest a place, among the nets that buffers and inverters make of it
proc signal_net {spec place} {
    lassign $spec inst_name pin inversions
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 920 "no instance $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 921 "$inst_name/$pin drives no net" }
    set pending [list [list $net 0]]
    set seen {}
    set best ""
    set best_distance ""
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$parity == $inversions % 2} {
            foreach iterm [$net getITerms] {
                set here [distance [centre [$iterm getInst]] $place]
                if {$best eq "" || $here < $best_distance} {
                    set best $net
                    set best_distance $here
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![is_buffer_or_inverter $load]} continue
            set step [expr {[string match INV* [[$load getMaster] getName]] ? 1 : 0}]
            set out [$load findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend pending [list [$out getNet] [expr {($parity + $step) % 2}]] }
        }
    }
    return $best
}

# spares
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind]} { dict lappend spares $kind $inst }
}
set used {}
proc take_spare {kinds place} {
    upvar spares spares used used
    set best ""
    foreach kind $kinds {
        if {![dict exists $spares $kind]} continue
        foreach inst [dict get $spares $kind] {
            if {$inst in $used} continue
            set here [distance [centre $inst] $place]
            if {$best eq "" || $here < $best_distance} {
                set best $inst
                set best_distance $here
            }
        }
    }
    if {$best eq ""} { utl::error FLW 922 "no spare of kind $kinds left" }
    lappend used $best
    return $best
}

# rewiring
set touched [dict create]
proc touch {net} {
    upvar touched touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc join_pin {inst pin net} {
    upvar touched touched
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
proc new_net {name} {
    upvar touched touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# cells and places before the change
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

foreach {index spec} $counters {
    set flop [$block findInst "u_apb_regs.err_count\[$index\]\[0\]\$_SDFFE_PP0P_"]
    if {$flop eq "NULL"} { utl::error FLW 923 "no bit-0 flop of counter $index" }
    set place [centre $flop]
    set chosen {}

    # !(clear & !rst)
    set nand [take_spare nand2 $place]
    lappend chosen $nand
    $nand setDoNotTouch 0
    if {[dict exists $spec clear]} {
        set clear [signal_net [dict get $spec clear] $place]
    } else {
        set inverter [take_spare {inv1 inv2} $place]
        lappend chosen $inverter
        $inverter setDoNotTouch 0
        join_pin $inverter A [signal_net [dict get $spec clear_inverse] $place]
        set clear [new_net "eco_err${index}_clear"]
        join_pin $inverter Y $clear
    }
    join_pin $nand A $clear
    join_pin $nand B [signal_net $reset [centre $nand]]
    set not_clear [new_net "eco_err${index}_not_clear"]
    join_pin $nand Y $not_clear

    # !event
    if {[dict exists $spec event]} {
        set aoi [take_spare aoi22 $place]
        lappend chosen $aoi
        $aoi setDoNotTouch 0
        lassign [dict get $spec event] first second
        join_pin $aoi A1 [signal_net $first [centre $aoi]]
        join_pin $aoi A2 [signal_net $second [centre $aoi]]
        set not_event [new_net "eco_err${index}_not_event"]
        join_pin $aoi Y $not_event
    } else {
        set not_event [signal_net [dict get $spec event_inverse] $place]
    }

    # !old next state, and the new one
    set data [$flop findITerm D]
    set old_next [$data getNet]
    set hold_inverter [take_spare {inv1 inv2} $place]
    lappend chosen $hold_inverter
    $hold_inverter setDoNotTouch 0
    join_pin $hold_inverter A $old_next
    set not_old [new_net "eco_err${index}_not_old"]
    join_pin $hold_inverter Y $not_old
    set oai [take_spare oai21 $place]
    lappend chosen $oai
    $oai setDoNotTouch 0
    join_pin $oai A1 $not_clear
    join_pin $oai A2 $not_event
    join_pin $oai B $not_old
    set next [new_net "eco_err${index}_next"]
    join_pin $oai Y $next
    $data disconnect
    $data connect $next

    foreach inst $chosen {
        $inst setDoNotTouch 1
        lassign [centre $inst] x y
        puts $report [format "counter %d spare %-20s %-20s at %7.2f %7.2f um, %5.2f um from the flop" $index [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double([distance [centre $inst] $place]) / $dbu}]]
    }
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
    utl::error FLW 924 "$changed cells changed, [expr {[llength [$block getInsts]] - [dict size $cells]}] added"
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_counters_drc.rpt -droute_end_iter 64 -verbose 1

# the routed stage's trunk pass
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
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_counters_drc_trunks.rpt -droute_end_iter 64 -verbose 1
}
if {[llength [trunks_off_layers $trunks 1.0]]} { utl::error FLW 925 "clock trunks stay off M6 and M7" }

# timing after the change
# A change that misses hold or setup at its flops must be made again with a spare buffer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_changed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_changed.spef
}
report_slacks $report after
puts $report [format "worst slack of the block after the change: setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
foreach index {0 1 2 3 4 5 6} {
    lassign [dict get $::slacks after $index] setup hold
    if {$setup < 0 || $hold < 0} { utl::error FLW 926 "counter $index misses timing at its data pin after the change" }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
