# pictures of one stage
set results $::env(STAGE_RESULTS)
set stage $::env(DEF_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# macros by the masters of the stage's components, each from the kit's LEF named after it
set def_file [open $results/$stage.def]
set masters [dict create]
while {[gets $def_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
}
while {[gets $def_file line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "-"} { dict set masters [lindex $words 2] 1 }
}
close $def_file
foreach master [lsort [dict keys $masters]] {
    if {[file exists $platform/lef/$master.lef]} { read_lef $platform/lef/$master.lef }
}
read_def $results/$stage.def

# cells, macros and the power grid
save_image -width 1600 -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $results/${stage}_layout.png

# cells and macros alone
save_image -width 1600 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} $results/${stage}_placement.png

# reserved tracks on M6 and M7
save_image -width 1600 -display_option {Layers/* false} -display_option {Layers/M6 true} \
    -display_option {Layers/M7 true} -display_option {Instances/* false} \
    -area {0 0 20 12} $results/${stage}_reserved_tracks.png

# congestion estimated from the placement
save_image -width 1600 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $results/${stage}_congestion.png
