source $::env(PROJECT_ROOT)/flow/padding.tcl

# spare flops
# The tree builder stops on a dont-touch sink, so the spare flops are free while it runs and
# dont-touch again before the repair that follows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_flop [$inst getName]]} { $inst setDoNotTouch 0 }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off the clock net here, with the net's name kept on the
# instance, and joined to the register tree once it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    odb::dbStringProperty_create $inst sram_clock_net [$net getName]
    $pin disconnect
}
