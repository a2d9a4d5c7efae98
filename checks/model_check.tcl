set design $::env(MODEL_DESIGN)
set corner $::env(MODEL_CORNER)

foreach library $::env(MODEL_LIBS) { read_liberty $library }
if {$design eq "model"} { read_liberty $::env(MODEL_LIBERTY) }
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# constraints as the model was written, scan_en at 0
# The clocks are still ideal while the constraints are read, so the port delays count from the
# clock port in both designs, as the model's arcs do. The cell derates apply to the model's cell
# too, because its delay arcs are written without them.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(MODEL_SDC)
if {$design eq "block"} { read_spef $::env(MODEL_SPEF) }
set_propagated_clock [all_clocks]

proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

# worst slack of each port, setup and hold at inputs, max and min at outputs
foreach name $::env(MODEL_PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        puts "SLACK $corner $name port none"
        continue
    }
    if {[get_property $port direction] eq "input"} {
        puts "SLACK $corner $name setup [worst_slack -from $port -path_delay max]"
        puts "SLACK $corner $name hold [worst_slack -from $port -path_delay min]"
    } else {
        puts "SLACK $corner $name max [worst_slack -to $port -path_delay max]"
        puts "SLACK $corner $name min [worst_slack -to $port -path_delay min]"
    }
}
