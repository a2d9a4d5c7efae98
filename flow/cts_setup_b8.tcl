# tree setup of the derivative
# The base's setup runs first: padding, the spare flops, and each macro's clock pin taken off its
# net with the net's name kept on the macro.
source $::env(PROJECT_ROOT)/flow/cts_setup.tcl
source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

# SRAM clock gates
# Each macro of the derivative is clocked through a clock gate in its wrapper, so the net that the
# base's setup took the macro off is the gate's output. The macro goes back on that net, and the
# gate's own clock pin is taken off the clock net instead, with that net's name kept on the gate,
# so that the tree is built without the gates and the macros and both are joined once it is built.
set gates 0
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    set gated [$block findNet [$property getValue]]
    set driver [net_driver $gated]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 940 "the clock of [$inst getName] does not come from a clock gate"
    }
    set gate [$driver getInst]
    [$inst findITerm clk] connect $gated
    odb::dbProperty_destroy $property
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL"} { utl::error FLW 941 "the clock gate [$gate getName] has no clock" }
    odb::dbStringProperty_create $gate sram_gate_clock_net [$clock getName]
    [$gate findITerm CLK] disconnect
    incr gates
}
puts "sram clock gates taken off the clock net: $gates"
