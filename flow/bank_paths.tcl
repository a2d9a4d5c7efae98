# named paths of the count banks
# The slow corner's setup slack of each group, from a stage database with its parasitics estimated
# as the stage has them.
set ::stage $::env(BANK_STAGE)
set stage $::stage
source $::env(PROJECT_ROOT)/flow/stage_timing.tcl

set rams {u_refcount.u_count_bank*.u_ram}
set groups [list \
    "read data to the lane update" [list -from [get_pins -hier $rams/rd_out*] -to [get_cells {u_refcount.u_bank*.mod_* u_refcount.u_bank*.hold_* u_refcount.u_bank*.cur*}]] \
    "read data to anywhere" [list -from [get_pins -hier $rams/rd_out*]] \
    "anywhere to the write data" [list -to [get_pins -hier $rams/wd_in*]] \
    "anywhere to address and enables" [list -to [get_pins -hier [list $rams/addr_in* $rams/ce_in $rams/we_in]]] \
    "decrement bank select" [list -from [get_cells {u_refcount.dec_in_ptr* u_refcount.dec_in_valid*}]] \
    "free merge from the bank free stages" [list -from [get_cells {u_refcount.u_bank*.free_*}]] \
    "free merge from the merge state" [list -from [get_cells {u_refcount.merge_turn* u_refcount.fifo_count*}]] \
    "take signal into the bank free stages" [list -to [get_cells {u_refcount.u_bank*.free_*}]]]

set report [open $::env(BANK_REPORT) w]
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $report [format "stage %s, worst setup slack %.1f ps at %s" $stage [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
foreach {name arguments} $groups {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$arguments] 0]
    if {$path eq ""} {
        puts $report [format "%-40s no path" $name]
        continue
    }
    puts $report [format "%-40s %8.1f ps  %s" $name [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
close $report
