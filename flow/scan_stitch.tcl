source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]

# first placement
# The stitch follows location. A floorplan with every pin fixed makes the flow skip its placement
# without pins, so the cells are placed here first, against the fixed pins.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# scan flops by clock domain
set domains [scan_domains $block]

# location order
# Flops are cut into columns of equal count from west to east. A chain climbs the west half of
# its column and comes back down the east half, so it starts and ends near the south edge.
proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }
proc column_order {flops} {
    set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} [lrange $by_x $half end]]
    concat $west $east
}

proc split_columns {flops count} {
    set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set total [llength $by_x]
    set columns {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend columns [column_order [lrange $by_x $first $last]]
    }
    return $columns
}

set chains {}
foreach column [split_columns [dict get $domains core_clk] 7] { lappend chains [list core_clk $column] }
lappend chains [list apb_clk [column_order [dict get $domains apb_clk]]]

proc signal_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry domain chain
    for {set turn 0} {$turn < [llength $chain] && [ends_on_synchronizer $chain $domain]} {incr turn} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [signal_net $block [$flop findITerm QN] "[$flop getName]_scan_qn"]
    }

    # the scan output leaves its tie cell for the last flop
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver [net_driver $old]
        set loads [expr {[llength [$old getITerms]] - ($driver ne "" ? 1 : 0)}]
        if {$loads == 0} {
            if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $old
        }
    }

    puts $report "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "scan chain $index: $domain, [llength $chain] flops"
    incr index
}
puts $report "spare_flops $::spare_flops left out of the chains"
close $report
