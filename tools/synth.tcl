lassign $argv netlist sdc reports
set sources [lrange $argv 3 end]
set libdir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner libraries
# LVT comes first and sets the units. SLVT is there for late paths, and RVT only because the RTL
# instantiates the kit's clock gate and reset flop from it.
foreach vt {LVT SLVT RVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
    read_liberty $libdir/$macro.lib
}

# barred cells
# Every register must have a scan twin, so DFFHQx4 and DFFLQx4 (Q only), the latches and the
# asynchronous flop are barred. The RTL-instantiated ICGx1 and DFFASRHQNx1 stay as written.
# RVT logic is barred so that RVT holds only those two.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN* *_ASAP7_75t_R}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

set_thread_count 8

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt
write_netlist $netlist
