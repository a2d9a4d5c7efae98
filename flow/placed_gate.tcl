foreach lib $::env(GATE_LIBS) { read_liberty $lib }
set stage $::env(GATE_RESULTS)/$::env(GATE_STAGE)
read_db $stage.odb

# views for sign-off and the equivalence check
# Taps and end caps have no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
    }
}
write_def $stage.def
write_verilog -remove_cells $physical $stage.v

set block [ord::get_db_block]
set faults 0

proc fault {message} {
    puts "GATE FAIL $message"
    incr ::faults
}

# constraints of every mode
# A pattern that matches nothing is only a warning while the file is read, so the warnings are
# caught and counted.
set modes {}
foreach {mode sdc} $::env(GATE_MODES) {
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\].* not found} $line]} { fault "$mode: $line" }
    }
    define_scene ${mode}_slow -mode $mode -liberty $::env(GATE_LIBS)
    lappend modes $mode
}

# unconstrained endpoints, missing delays, unclocked registers and loops
# An endpoint counts as unconstrained only when no mode constrains it: the first flop of each
# chain takes scan_in, which the functional mode leaves out by a false path and the shift mode
# times. Every other warning of check_setup is a fault in its own mode. The tied inputs of the
# spare flops are no endpoints of the design and are left out.
set unconstrained {}
set spare_endpoints 0
foreach mode $modes {
    set_mode $mode
    puts "check_setup $mode"
    utl::teeStringBegin
    set clean [check_setup -verbose]
    set messages [utl::teeStringEnd]
    set in_list 0
    set endpoints {}
    set spares 0
    foreach line [split $messages \n] {
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?} $line]} {
            set in_list 1
        } elseif {[regexp {^Warning:} $line]} {
            set in_list 0
            fault "$mode: $line"
        } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
            if {[string match spare_* $pin]} {
                incr spares
            } else {
                lappend endpoints $pin
            }
        } elseif {[string trim $line] ne ""} {
            set in_list 0
        }
    }
    if {!$clean && [llength $endpoints] == 0 && $spares == 0} { fault "$mode: check_setup warns, see above" }
    set spare_endpoints [expr {max($spare_endpoints, $spares)}]
    dict set unconstrained $mode $endpoints
}
set first [lindex $modes 0]
foreach pin [dict get $unconstrained $first] {
    set everywhere 1
    foreach mode [lrange $modes 1 end] {
        if {$pin ni [dict get $unconstrained $mode]} { set everywhere 0 }
    }
    if {$everywhere} { fault "endpoint $pin is constrained in no mode" }
}
foreach mode $modes {
    puts "unconstrained in $mode alone: [llength [dict get $unconstrained $mode]]"
}
puts "unconstrained spare flop pins left out: $spare_endpoints"

# cell placement
if {[catch {check_placement -verbose} message]} { fault "placement: $message" }

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fault "macro $name is not placed" }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { fault "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

# supplies
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
if {[llength $supplies] == 0} { fault "the design has no supply net" }
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 20} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            incr open_pins
        }
    }
}
if {$open_pins > 20} { fault "[expr {$open_pins - 20}] more supply pins are not connected" }
foreach supply $supplies {
    if {[catch {check_power_grid -net $supply} message]} { fault "supply $supply: $message" }
}

if {$faults} {
    puts "GATE FAIL [file tail $stage]: $faults [expr {$faults == 1 ? {fault} : {faults}}]"
    exit 1
}
puts "GATE PASS [file tail $stage]: modes [join $modes {, }], [llength $macros] macros, supplies [join $supplies {, }]"
