source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
if {[llength $::env(CORNERS)] != 1} {
    error "views: the $corner model needs a session with one corner, not $::env(CORNERS)"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# model constraints
# The model is written from the functional constraints with scan_en at 0 and without the driving
# cells. A driving cell on the clock port would be counted into every arc of the model.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
set source [open $::env(FUNC_SDC)]
set model_sdc $views/$::env(DESIGN_NAME)_model.sdc
set target [open $model_sdc w]
# A layout built at a core period of its own (the derivative's, for both of its grades) has its
# models timed there, and the model constraints keep that period unless CORE_PERIOD_PS is set.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    puts $target "# the hand-off views of $::env(DESIGN_NAME) were timed at a core period of $::env(CORE_PERIOD_PS) ps"
    puts $target "if {!\[info exists ::env(CORE_PERIOD_PS)\]} { set ::env(CORE_PERIOD_PS) $::env(CORE_PERIOD_PS) }"
}
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $source
close $target
set written [open $model_sdc]
if {[string first set_driving_cell [read $written]] >= 0} { error "views: $model_sdc still sets a driving cell" }
close $written

# timing model of one corner
read_sdc $model_sdc
if {[info exists ::env(VIEWS_TIMER_SETUP)]} { eval $::env(VIEWS_TIMER_SETUP) }
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# the grade that the model was timed at, as the library's comment, where the layout has a core
# period of its own
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set period [expr {[get_property [get_clocks core_clk] period]}]
    set library $views/$::env(DESIGN_NAME)_$corner.lib
    set file [open $library]
    set lines [split [read $file] \n]
    close $file
    # a second grade's views name the grade; VIEWS_GRADE_NOTE says how it stands to the layout
    set note "the period that this layout was built at"
    if {[info exists ::env(VIEWS_GRADE_NOTE)] && $::env(VIEWS_GRADE_NOTE) ne ""} { set note $::env(VIEWS_GRADE_NOTE) }
    set comment [format {  comment : "timed with core_clk at a period of %.1f ps (%.0f MHz), %s" ;} \
        $period [expr {1e6 / $period}] $note]
    set group [lsearch -regexp $lines {^library *\(}]
    if {$group < 0} { error "views: $library has no library group" }
    # the model's own comment, empty as written, stands right after the group's first line
    if {[regexp {^ *comment *: *"" *;$} [lindex $lines [expr {$group + 1}]]]} {
        set lines [lreplace $lines [expr {$group + 1}] [expr {$group + 1}] $comment]
    } else {
        set lines [linsert $lines [expr {$group + 1}] $comment]
    }
    set file [open $library w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# abstract
if {$::env(VIEWS_LEF)} {
    source $::env(PROJECT_ROOT)/flow/abstract_lef.tcl
}
