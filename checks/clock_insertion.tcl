set corner $::env(INSERTION_CORNER)
set clocks [expr {[info exists ::env(INSERTION_CLOCKS)] ? $::env(INSERTION_CLOCKS) : "core_clk"}]
set limit_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]

foreach library $::env(INSERTION_LIBS) { read_liberty $library }
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(INSERTION_TOP)
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)
set_propagated_clock [all_clocks]
sta::find_timing 1

# clock pins of flops and macros, found as the pins whose library port is a register clock
# (clock gates and tree cells have none)
set sinks {}
set sink_kind [dict create]
foreach lib_cell [get_lib_cells */*] {
    set ports {}
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin is_register_clock]} { lappend ports [get_property $lib_pin name] }
    }
    if {![llength $ports]} continue
    set kind [expr {[string match fakeram* [get_name $lib_cell]] ? "macros" : "registers"}]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
        foreach port $ports {
            lappend sinks [get_pins [get_full_name $cell]/$port]
            dict set sink_kind [get_full_name $cell]/$port $kind
        }
    }
}

# port-to-pin delay of the later edge, each from the arrival at its own clock port. The SDC's late
# derate stays in, so the figures are a few percent above the nominal tree delay.
set latencies [dict create]
set by_kind [dict create]
set unclocked {}
foreach pin $sinks {
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set latency ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path eq "NULL"} continue
            set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
            if {$latency eq "" || $delay > $latency} { set latency $delay }
        }
    }
    foreach clock $pin_clocks {
        set name [get_name $clock]
        if {$name ni $clocks || $latency eq ""} continue
        dict lappend latencies $name [list $latency [get_full_name $pin]]
        dict lappend by_kind "$name [dict get $sink_kind [get_full_name $pin]]" $latency
    }
}

# report
set failed [expr {[llength $unclocked] > 0}]
foreach name $unclocked { puts "insertion: $corner no clock reaches $name" }
foreach name $clocks {
    if {![dict exists $latencies $name]} {
        puts "insertion: $corner clock $name reaches no flop or macro"
        set failed 1
        continue
    }
    set entries [lsort -real -index 0 [dict get $latencies $name]]
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
    lassign [lindex $entries 0] low low_pin
    lassign [lindex $entries end] high high_pin
    set mean [expr {$total / [llength $entries]}]
    set over 0
    foreach entry $entries {
        if {[lindex $entry 0] > $limit_ps} { incr over }
    }
    puts [format "insertion: %s %s latest %s, earliest %s" $corner $name $high_pin $low_pin]
    foreach kind {registers macros} {
        if {![dict exists $by_kind "$name $kind"]} continue
        set values [lsort -real [dict get $by_kind "$name $kind"]]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        puts [format "insertion: %s %s %s %d min %.1f mean %.1f max %.1f ps" $corner $name $kind \
            [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    }
    puts [format "INSERTION %s %s sinks %d max %.1f min %.1f mean %.1f ps limit %.1f over %d %s" \
        $corner $name [llength $entries] $high $low $mean $limit_ps $over [expr {$over ? "FAIL" : "PASS"}]]
    if {$over} { set failed 1 }
}
exit [expr {$failed ? 1 : 0}]
