# scan chains in clock-leaf order, after the clock tree is built
# The chains stitched after global placement follow location alone, so most neighbours hang on
# different leaves of the tree, and each such link needs a hold buffer for the skew and derate
# of the clock paths that the two flops do not share. Here the flops of each domain are grouped
# by the net on their clock pin (a leaf buffer or a clock gate), the groups are ordered by
# location, and each group stays consecutive, so that a chain leaves a leaf about once.
# The domains, the chain count, the equal lengths in the core domain, the ends near the south
# edge and the rule on synchronizers are those of the first stitch.
source $::env(PROJECT_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

proc is_port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
    }
    return 0
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# scan flops by domain, and the leaf that clocks each
set domains [scan_domains $block]
set ::scan_leaf_of [dict create]
foreach inst [concat {*}[dict values $domains]] {
    dict set ::scan_leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
}

# previous chains: the scan input of every flop is taken off its net, and buffers that then
# drive nothing are removed
set emptied {}
foreach inst [concat {*}[dict values $domains]] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
        $si disconnect
        lappend emptied $net
    }
}
set chain_ports {}
for {set index 0} {$index < 8} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver ne "" && [is_buffer_or_inverter [$driver getInst]]} {
        # output port buffer: its input moves to the new last flop
        set tail [[$driver getInst] findITerm A]
        set old [$tail getNet]
        $tail disconnect
        if {$old ne "NULL"} { lappend emptied $old }
    } else {
        set tail $scan_out
        $scan_out disconnect
        if {$net ne "NULL"} { lappend emptied $net }
    }
    lappend chain_ports $tail
}
set removed 0
while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[$net isSpecial] || [net_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![is_buffer_or_inverter $inst] || [is_port_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend emptied $input }
}
puts "scan restitch: $removed buffers of the previous chains removed"

# groups and columns
# A group is the flops on one leaf. Groups are sorted by the x of their centre and cut into
# columns of equal flop count; a group at a cut is split by the x of its flops.
proc centre {flops} {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
        set sx [expr {$sx + [inst_x $flop]}]
        set sy [expr {$sy + [inst_y $flop]}]
    }
    list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]
}

proc group_columns {flops count} {
    set groups [dict create]
    foreach flop $flops { dict lappend groups [dict get $::scan_leaf_of $flop] $flop }
    set entries {}
    dict for {leaf members} $groups {
        set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $members]
        lappend entries [list [lindex [centre $members] 0] $leaf $by_x]
    }
    set entries [lsort -real -index 0 $entries]
    set total [llength $flops]
    set columns {}
    set column {}
    set filled 0
    set index 0
    foreach entry $entries {
        lassign $entry x leaf members
        while {[llength $members]} {
            set quota [expr {($index + 1) * $total / $count - $filled}]
            set piece [lrange $members 0 [expr {$quota - 1}]]
            set members [lrange $members [llength $piece] end]
            lappend column [list $leaf $piece]
            incr filled [llength $piece]
            if {$filled == ($index + 1) * $total / $count} {
                lappend columns $column
                set column {}
                incr index
            }
        }
    }
    if {[llength $column]} { lappend columns $column }
    return $columns
}

# order in a column
# The groups of the west half climb from the south edge by the y of their centre and those of
# the east half come back down, so that a chain starts and ends near the south edge. Inside a
# group the flops follow the nearest neighbour from where the chain stands, and the last group ends
# on its southmost flop.
proc nearest_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach flop $flops {
            set distance [expr {abs([inst_x $flop] - $x) + abs([inst_y $flop] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        set x [inst_x $flop]
        set y [inst_y $flop]
    }
    return $order
}

proc column_chain {column} {
    set pieces {}
    set total 0
    foreach piece $column {
        lassign $piece leaf flops
        lassign [centre $flops] x y
        lappend pieces [list $x $y $leaf $flops]
        incr total [llength $flops]
    }
    set pieces [lsort -real -index 0 $pieces]
    set west {}
    set east {}
    set count 0
    foreach piece $pieces {
        if {2 * $count < $total} { lappend west $piece } else { lappend east $piece }
        incr count [llength [lindex $piece 3]]
    }
    set ordered [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
    set chain {}
    set groups {}
    set x [lindex $ordered 0 0]
    set y 0
    set last [expr {[llength $ordered] - 1}]
    foreach piece $ordered {
        set members [lindex $piece 3]
        if {$piece eq [lindex $ordered $last] && [llength $members] > 1} {
            # the chain ends on the southmost flop of its last group
            set south [lindex [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $members] 0]
            set flops [nearest_order [lsearch -all -inline -not -exact $members $south] $x $y]
            lappend flops $south
        } else {
            set flops [nearest_order $members $x $y]
        }
        lappend groups $flops
        lappend chain {*}$flops
        set x [inst_x [lindex $flops end]]
        set y [inst_y [lindex $flops end]]
    }
    list $chain $groups
}

# a chain that would end on a synchronizer's first stage ends on another flop of its last group,
# or failing that, of an earlier group
proc settle_end {chain domain} {
    if {![ends_on_synchronizer $chain $domain]} { return $chain }
    for {set turn 1} {$turn < [llength $chain]} {incr turn} {
        set flop [lindex $chain end-$turn]
        set trial [concat [lreplace $chain end-$turn end-$turn] [list $flop]]
        if {![ends_on_synchronizer $trial $domain]} { return $trial }
    }
    utl::error FLW 911 "every flop of a $domain chain is a synchronizer's first stage"
}

set chains {}
foreach column [group_columns [dict get $domains core_clk] 7] {
    lappend chains [list core_clk [lindex [column_chain $column] 0]]
}
foreach column [group_columns [dict get $domains apb_clk] 1] {
    lappend chains [list apb_clk [lindex [column_chain $column] 0]]
}

# stitching
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
set index 0
set same_leaf 0
set between_leaves 0
foreach entry $chains {
    lassign $entry domain chain
    set chain [settle_end $chain $domain]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    # the input port buffer stays and drives the first flop
    foreach iterm [$previous getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_or_inverter $inst]} {
            set previous [[$inst findITerm Y] getNet]
            break
        }
    }
    set leaves 0
    set last_leaf ""
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $qn connect $previous
        }
        set leaf [dict get $::scan_leaf_of $flop]
        if {$leaf eq $last_leaf} { incr same_leaf } elseif {$last_leaf ne ""} { incr between_leaves }
        if {$leaf ne $last_leaf} { incr leaves }
        set last_leaf $leaf
    }
    [lindex $chain_ports $index] connect $previous

    set dbu [$block getDbUnitsPerMicron]
    set ends [lmap flop [list [lindex $chain 0] [lindex $chain end]] {
        format "(%.1f %.1f)" [expr {double([inst_x $flop]) / $dbu}] [expr {double([inst_y $flop]) / $dbu}]
    }]
    puts $report "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] leaf_runs $leaves ends [join $ends { }]"
    puts "scan chain $index: $domain, [llength $chain] flops in $leaves leaf runs"
    incr index
}
set distinct [llength [lsort -unique [dict values $::scan_leaf_of]]]
puts $report "links same_leaf $same_leaf between_leaves $between_leaves leaves $distinct"
puts $report "spare_flops $::spare_flops left out of the chains"
close $report
puts "scan restitch: $same_leaf links within a leaf, $between_leaves between leaves, $distinct leaves"
