# a stage database with its constraints, and parasitics as the stage has them: estimated from
# placement or global routes, or the final SPEF; clocks propagated once the tree is built
# The caller sets ::stage to the stage's name (3_place, 5_1_grt, 6_final and so on).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::stage.odb $::stage.sdc
if {$::stage ne "3_place"} { set_propagated_clock [all_clocks] }
if {$::stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
