# setup slack of the derivative's path classes at the 1.0 GHz grade
# The classes are those of the plan's section on the speed grade. For each: the slow corner's worst
# setup slack, the endpoint it ends at, and how many of its endpoints have less than 0 and less than
# 50 ps of slack, from a stage database with its parasitics estimated as the stage has them
# (CLASS_STAGE, 3_place by default), and the cells on the worst path with the SLVT ones among them.
# The last rows are the whole block's worst slack in each of the
# two clocks' groups.
set ::stage $::env(CLASS_STAGE)
set stage $::stage
source $::env(PROJECT_ROOT)/flow/stage_timing.tcl

proc pins_of {instances pins} {
    set found {}
    foreach inst $instances {
        set name [get_full_name $inst]
        foreach pin $pins { lappend found {*}[get_pins -quiet $name/$pin] }
    }
    return $found
}

set entry_rams [get_cells {u_entry_walker.u_entry_mem*.u_ram}]
set copy_ram0 [get_cells {u_copy_walker.u_copy_mem0.u_ram}]
set bank_gates [get_cells -quiet {u_refcount.u_bank*.g_*.u_gate.u_icg}]
set sram_gates [get_cells -quiet {u_entry_walker.u_entry_mem*.u_gate.u_icg u_copy_walker.u_copy_mem*.u_gate.u_icg
    u_refcount.u_count_bank*.u_gate.u_icg}]

set classes [list \
    "credit ledger, into outstanding_stored" [list -to [get_cells {u_credit_ledger.g_queue*.outstanding_stored*}]] \
    "credit ledger, credit test into head_credit" [list -to [get_cells {u_copy_emitter.head_credit*}]] \
    "credit ledger, any other ledger register" [list -to [get_cells {u_credit_ledger.*}]] \
    "level 1 to level 2 hand-off from iface_rd" [list -from [get_cells {u_entry_walker.iface_rd*}]] \
    "level 1 hop, entry read data to ready_q" [list -from [pins_of $entry_rams rd_out*] -to [get_cells {u_class_queues.ready_q*}]] \
    "level 1 hop, into the entry macro address" [list -to [pins_of $entry_rams addr_in*]] \
    "bank queues, count and pointers" [list -to [get_cells {u_refcount.u_bank*.queue_* u_refcount.u_bank*.value_*}]] \
    "bank queues, range_room_q" [list -to [get_cells {u_refcount.range_room_q*}]] \
    "flop-group clock gates of the count banks" [list -to [pins_of $bank_gates ENA]] \
    "emitter out_data and corr_head from rd_ptr" [list -from [get_cells {u_copy_emitter.rd_ptr*}] -to [get_cells {u_copy_emitter.out_data* u_copy_emitter.corr_head*}]] \
    "copy macro 0 read data to pending FIFO and dropped" [list -from [pins_of $copy_ram0 rd_out*] -to [get_cells {u_copy_emitter.g_class* u_copy_walker.dropped*}]] \
    "freed-pointer merge into free_ptr" [list -to [get_cells {u_refcount.free_ptr*}]] \
    "crossing bound, core_clk to apb_clk" [list -from [get_clocks core_clk] -to [get_clocks apb_clk]] \
    "crossing bound, apb_clk to core_clk" [list -from [get_clocks apb_clk] -to [get_clocks core_clk]] \
    "SRAM clock gate enables" [list -to [pins_of $sram_gates ENA]] \
    "whole block, core_clk" [list -to [get_clocks core_clk]] \
    "whole block, apb_clk" [list -to [get_clocks apb_clk]]]

# the cells on a path's data part, launching register included, and how many of them are SLVT; the
# clock's buffers, inverters and gates ahead of the launching register are left out
proc depth_and_slvt {path_end} {
    set seen {}
    set slvt 0
    set launched 0
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {!$launched} {
            if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} continue
            set launched 1
        }
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[string match *_SL [get_property $inst ref_name]]} { incr slvt }
    }
    return [list [dict size $seen] $slvt]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "stage %s, core_clk period %.1f ps, slow corner setup, slack in ps" $stage \
    [expr {[get_property [get_clocks core_clk] period]}]]
puts $report [format "%-52s %8s %6s %6s %6s %5s  %s" class worst "<0" "<50" cells slvt endpoint]
foreach {name arguments} $classes {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 50 {*}$arguments]
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$arguments] 0]
    if {$worst eq ""} {
        # a class that matches no path is an error, not a pass
        puts $report [format "%-52s no path" $name]
        close $report
        error "class_paths: no path for '$name'"
    }
    set failing 0
    foreach path $paths { if {[$path slack] < 0} { incr failing } }
    lassign [depth_and_slvt $worst] depth slvt
    puts $report [format "%-52s %8.1f %6d %6d %6d %5d  %s" $name [expr {[$worst slack] * 1e12}] $failing [llength $paths] \
        $depth $slvt [get_full_name [$worst pin]]]
}
close $report
