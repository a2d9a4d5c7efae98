foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_final.def

# cut resistances
# The technology LEF gives the cuts none. These are the platform's values in ohms for one cut,
# which the sign-off's extraction sets as well.
foreach {name ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# extraction
# The rules hold one model, which serves the slow and the fast corner alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_CORNER).spef
