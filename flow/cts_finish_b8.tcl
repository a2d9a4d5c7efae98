# tree finish of the derivative
# The SRAM clock gates are joined to the built tree here, and the base's finish then runs: its own
# SRAM step finds no macro off its net, and it restitches the chains and repairs timing.
source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]

# The two procedures below do what the base's finish defines for its own step. They stand here
# under their own names because the gates join before the base's finish is read, and the base's
# hooks are kept as they are.

# root of a clock net, through buffers and inverters only
proc gate_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_or_inverter [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# late rising clock arrival at a pin at the slow corner, in ps, from the timer's report
proc gate_clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

# register leaves: nets of the built tree driven by a buffer or inverter that reach register clock
# pins, with the late arrival at one of those pins
estimate_parasitics -placement
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer_or_inverter [$driver getInst]]} continue
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { set sink $iterm; break }
    }
    if {$sink eq ""} continue
    set arrival [gate_clock_arrival [sta::db_to_sta_pin $sink]]
    if {$arrival eq ""} continue
    lappend leaves [list $net [$driver getInst] [[gate_clock_root $net] getName] $arrival]
}
set arrivals [lsort -real [lmap leaf $leaves { lindex $leaf 3 }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "clock leaves: [llength $leaves], median register arrival $median"

# Each gate joins a net of the built tree, and the buffer stays between the gate and the macro pin,
# so that the gate drives the buffer's input and not the 25 fF pin. The base joins each macro's
# buffer to the parent net of a register leaf, but the gate and the buffer together take longer than
# a leaf buffer, so a gate joins the net that brings its macro's clock nearest the register median:
# the parent net of a leaf, or the net one buffer above it, each judged by the late arrival at that
# net's buffer input beside the leaf plus the gate's and the buffer's delay.
set gate_delay $::env(SRAM_GATE_DELAY_PS)
set candidates {}
foreach leaf $leaves {
    lassign $leaf net driver root arrival
    set input [$driver findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL"} continue
    set at [gate_clock_arrival [sta::db_to_sta_pin $input]]
    if {$at ne ""} { lappend candidates [list $parent $driver $root $at $net] }
    set above [net_driver $parent]
    if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    set above_input [[$above getInst] findITerm A]
    set grandparent [$above_input getNet]
    if {$grandparent eq "NULL"} continue
    set at [gate_clock_arrival [sta::db_to_sta_pin $above_input]]
    if {$at ne ""} { lappend candidates [list $grandparent [$above getInst] $root $at $net] }
}
set reach 30000
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halo [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set parents_used {}
set joined {}
foreach gate [$block getInsts] {
    set property [odb::dbStringProperty_find $gate sram_gate_clock_net]
    if {$property eq "NULL"} continue
    set source [$property getValue]
    set gated [[$gate findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    }
    if {$pin eq ""} { utl::error FLW 942 "the clock gate [$gate getName] drives no macro" }
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
        lassign $candidate join sink root at leaf_net
        if {$root ne $source} continue
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        # Far nets only serve when none is within reach. A gate's clock pin is a light load, so a
        # net that already takes a gate costs only 10 ps more: with the base's 50 ps, where few nets
        # lie within reach of the banks, gates took nets 35 ps off the median while nearer ones were
        # taken.
        set cost [expr {abs($at + $gate_delay - $median) + ($distance > $reach ? 1e6 + $distance : 0) \
            + 10.0 * [llength [lsearch -all $parents_used [$join getName]]]}]
        if {$cost < $best_cost} { set best $join; set best_leaf $leaf_net; set best_cost $cost; set best_distance $distance; set best_at $at }
    }
    if {$best eq ""} { utl::error FLW 943 "no register leaf of $source for [$gate getName]" }
    lappend parents_used [$best getName]

    # buffer outside the halo on the side of the pin, and the gate beside it, further out
    set box [$inst getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {[$box xMin] - $halo - [$sram_buffer getWidth]}]
        set gate_x [expr {$buffer_x - $gate_width}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo}]
        set gate_x [expr {$buffer_x + [$sram_buffer getWidth]}]
    }
    set row_y [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    set name "clkbuf_sram_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    $buffer setLocation $buffer_x $row_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $row_y
    $gate setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "${name}_clk"]
    $clock_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    [$gate findITerm CLK] connect $best
    odb::dbProperty_destroy $property
    lappend joined [list $gate $pin]
    puts [format "sram clock gate: %s for %s from %s beside %s, %.1f um from its sink there, clock there at %s, macro expected at %.1f" \
        [$gate getName] [$inst getName] [$best getName] [$best_leaf getName] [expr {$best_distance / 1000.0}] $best_at [expr {$best_at + $gate_delay}]]
}
global_connect

# the macros' clock arrivals with the gates joined, against the register median
estimate_parasitics -placement
foreach item $joined {
    lassign $item gate pin
    puts [format "sram clock arrival: %s at %s, gate at %s, register median %s" [[$pin getInst] getName] \
        [gate_clock_arrival [sta::db_to_sta_pin $pin]] [gate_clock_arrival [sta::db_to_sta_pin [$gate findITerm CLK]]] $median]
}

source $::env(PROJECT_ROOT)/flow/cts_finish.tcl
