# named paths of the SRAM clock gates, and the clock at every macro clock pin
# For each clock gate whose output reaches a macro's clock pin, directly or through one buffer: the
# slow corner's setup and the fast corner's hold slack at its enable, and the clock's late arrival
# at the gate and at the macro pin, the delay between them (the gate and its buffer), and the macro
# pin's arrival against the median late arrival at the clock pins of the registers on the core
# clock's tree. Each macro clock pin's slew is the slow corner's, which bounds
# the typical corner's. Before the tree the clocks are ideal, so arrivals and slews there are not
# the built clock's.
set ::stage $::env(GATE_STAGE)
set stage $::stage
source $::env(PROJECT_ROOT)/flow/stage_timing.tcl

proc slack_ps {arguments} {
    set path [lindex [find_timing_paths {*}$arguments] 0]
    if {$path eq ""} { return "" }
    return [format "%.1f" [expr {[$path slack] * 1e12}]]
}

proc late_arrival_ps {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return "-"
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { lappend rows [list [$inst getName] "" "" "" "" "" ""]; continue }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set gate ""
    for {set hop 0} {$hop < 2 && $driver ne ""} {incr hop} {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { set gate $cell; break }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver ""
        foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    }
    set pin [sta::db_to_sta_pin $clock_pin]
    # the property is in the timer's units, ps for this kit
    set slew [format "%.1f" [get_property $pin slew_max]]
    if {$gate eq ""} {
        lappend rows [list [$inst getName] "" "" "" "" [late_arrival_ps $pin] $slew]
        continue
    }
    set enable [sta::db_to_sta_pin [$gate findITerm ENA]]
    lappend rows [list [$inst getName] [$gate getName] \
        [slack_ps [list -path_delay max -to $enable]] [slack_ps [list -path_delay min -to $enable]] \
        [late_arrival_ps [sta::db_to_sta_pin [$gate findITerm CLK]]] [late_arrival_ps $pin] $slew]
}

# register median: the flops on the core clock's tree, as the tree hook takes it
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    # the core clock's tree names its nets after the clock; flops behind a flop-group gate are left out
    if {![string match *core_clk* [[$clk getNet] getName]]} continue
    set arrival [late_arrival_ps [sta::db_to_sta_pin $clk]]
    if {$arrival ne "-"} { lappend register_arrivals $arrival }
}
set register_arrivals [lsort -real $register_arrivals]
set median [expr {[llength $register_arrivals] ? [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]] : "-"}]

set report [open $::env(GATE_REPORT) w]
puts $report "stage $stage: SRAM clock gates, slack at the enable (setup slow, hold fast), late clock arrival at the gate and at the macro (slow), the delay between them, the macro's arrival against the register median, slew at the macro clock pin (slow), in ps"
puts $report "register median: [llength $register_arrivals] core_clk register clock pins, median late arrival $median"
puts $report [format "%-36s %-44s %8s %8s %8s %8s %8s %8s %8s" macro gate setup hold "at gate" "at pin" delay "-median" slew]
set delays {}
foreach row [lsort -index 0 $rows] {
    lassign $row macro gate setup hold gate_arrival pin_arrival slew
    set delay "-"
    set offset "-"
    if {[string is double -strict $gate_arrival] && [string is double -strict $pin_arrival]} {
        set delay [format "%.1f" [expr {$pin_arrival - $gate_arrival}]]
        lappend delays $delay
    }
    if {[string is double -strict $pin_arrival] && $median ne "-"} { set offset [format "%+.1f" [expr {$pin_arrival - $median}]] }
    if {$gate eq ""} { set gate "no gate" }
    puts $report [format "%-36s %-44s %8s %8s %8s %8s %8s %8s %8s" $macro $gate $setup $hold $gate_arrival $pin_arrival $delay $offset $slew]
}
if {[llength $delays]} {
    set delays [lsort -real $delays]
    set sum 0.0
    foreach delay $delays { set sum [expr {$sum + $delay}] }
    puts $report [format "gate and buffer delay over %d gates: mean %.1f, least %.1f, most %.1f" [llength $delays] \
        [expr {$sum / [llength $delays]}] [lindex $delays 0] [lindex $delays end]]
}
close $report
