# spare cells
# Groups stand on a grid of about 17 um over the standard-cell area, each in two rows beside one
# another. Every input sits at the value that lets the gate pass its other inputs (NAND and AOI
# pairs high, NOR, OAI pairs and XOR low, OAI21 B high), so that a change in metal rewires only the
# inputs it uses. The flop hangs on the core clock before the tree is built, so that the tree gives
# it an ungated leaf. Spares are fixed and dont-touch, and the clock tree stage frees the flops
# while it builds, since the tree builder stops on a dont-touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set spare_pitch 17.0
set spare_reach 19.0
set east_margin 4.0
set macro_halo 2.0
set stack_margin 0.1

# group contents: name, master, and each input's tie
set lower_row {
    {flop SDFHx1 {D lo SI lo SE lo}}
    {tiehi TIEHIx1 {}}
    {tielo TIELOx1 {}}
    {inv1 INVx1 {A lo}}
    {inv2 INVx2 {A lo}}
    {buf BUFx2 {A lo}}
}
set upper_row {
    {nand2 NAND2x1 {A hi B hi}}
    {nor2 NOR2x1 {A lo B lo}}
    {aoi22 AOI22x1 {A1 hi A2 hi B1 lo B2 lo}}
    {oai21 OAI21x1 {A1 lo A2 lo B hi}}
    {xor2 XOR2x2 {A lo B lo}}
}

# the padding rule: one free site each side of a cell with six or more signal pins
proc padding_sites {master} {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    expr {$signals >= 6 ? 1 : 0}
}

proc row_width {cells site_width} {
    set width 0
    foreach cell $cells {
        set master [[ord::get_db] findMaster "[lindex $cell 1]_ASAP7_75t_L"]
        if {$master eq "NULL"} { utl::error FLW 910 "spare master [lindex $cell 1] is not in the kit" }
        incr width [expr {[$master getWidth] + 2 * [padding_sites $master] * $site_width}]
    }
    return $width
}
set lower_width [row_width $lower_row $site_width]
set upper_width [row_width $upper_row $site_width]
set group_width [expr {max($lower_width, $upper_width)}]

# keep-out boxes: macros with their halos and the east port strip
set keep_out {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set macro_boxes $keep_out
lappend keep_out [list [expr {[$core xMax] - round($east_margin * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]

proc in_keep_out {keep_out x0 y0 x1 y1} {
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# via stack columns: every M5 supply strap drops to the M2 rails beneath it
set stacks {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            set margin [expr {round($stack_margin * $dbu)}]
            lappend stacks [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
        }
    }
}
set stacks [lsort -unique $stacks]
if {[llength $stacks] == 0} { utl::error FLW 911 "no M5 supply straps found" }

proc on_stack {stacks x0 x1} {
    foreach stack $stacks {
        if {$x0 < [lindex $stack 1] && [lindex $stack 0] < $x1} { return 1 }
    }
    return 0
}

# rows by their lower edge, and the cells already placed in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

proc row_at {rows y x0 x1} {
    if {![dict exists $rows $y]} { return "" }
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return ""
}

set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_span {occupied x0 y0 x1 y1} {
    foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# grid
set core_width [expr {[$core dx]}]
set core_height [expr {[$core dy]}]
set columns [expr {max(1, round(double($core_width) / $dbu / $spare_pitch))}]
set lines [expr {max(1, round(double($core_height) / $dbu / $spare_pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $lines}]

# a group goes where its two rows are free nearest the grid point, within half a step
proc place_group {target_x target_y} {
    upvar rows rows row_ys row_ys row_height row_height keep_out keep_out stacks stacks occupied occupied
    upvar group_width group_width site_width site_width step_x step_x step_y step_y core core
    set best ""
    set best_distance ""
    set reach_x [expr {$step_x / 2}]
    set reach_y [expr {$step_y / 2}]
    foreach y $row_ys {
        set centre_y [expr {$y + $row_height}]
        if {abs($centre_y - $target_y) > $reach_y} continue
        set upper_y [expr {$y + $row_height}]
        set first [expr {int(($target_x - $reach_x - [$core xMin]) / $site_width)}]
        set last [expr {int(($target_x + $reach_x - [$core xMin]) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
            set x0 [expr {[$core xMin] + $site * $site_width}]
            set x1 [expr {$x0 + $group_width}]
            set distance [expr {abs(($x0 + $x1) / 2.0 - $target_x) + abs($centre_y - $target_y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {[row_at $rows $y $x0 $x1] eq "" || [row_at $rows $upper_y $x0 $x1] eq ""} continue
            if {[in_keep_out $keep_out $x0 $y $x1 [expr {$upper_y + $row_height}]]} continue
            if {[on_stack $stacks $x0 $x1]} continue
            if {![free_span $occupied $x0 $y $x1 [expr {$upper_y + $row_height}]]} continue
            set best [list $x0 $y]
            set best_distance $distance
        }
    }
    return $best
}

proc group_box {place} {
    upvar group_width group_width row_height row_height
    lassign $place x y
    list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]
}

proc nearest_group {planned x y} {
    upvar group_width group_width row_height row_height
    set best ""
    foreach entry $planned {
        set distance [expr {abs([lindex $entry 2] + $group_width / 2.0 - $x) + abs([lindex $entry 3] + $row_height - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

proc place_cells {block cells group x y rows nets site_width} {
    upvar occupied occupied
    set row [lindex [dict get $rows $y] 0]
    foreach cell $cells {
        lassign $cell kind master_name ties
        set master [[ord::get_db] findMaster "${master_name}_ASAP7_75t_L"]
        set padding [expr {[padding_sites $master] * $site_width}]
        incr x $padding
        set inst [odb::dbInst_create $block $master "spare_g${group}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach {pin tie} $ties { [$inst findITerm $pin] connect [dict get $nets $tie] }
        set box [$inst getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr x [expr {[$master getWidth] + $padding}]
    }
}

set clock_net [[$block findBTerm core_clk] getNet]
set plan [open $::env(REPORTS_DIR)/spares_plan.txt w]
set planned {}
set unplaced 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set target_x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
        set target_y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
        if {[in_keep_out $keep_out $target_x $target_y [expr {$target_x + 1}] [expr {$target_y + 1}]]} continue
        set place [place_group $target_x $target_y]
        if {$place eq ""} {
            utl::warn FLW 912 "no room for a spare group near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]"
            incr unplaced
            continue
        }
        lappend planned [list $target_x $target_y {*}$place]
        lappend occupied [group_box $place]
    }
}
if {$unplaced > 0} { utl::error FLW 913 "$unplaced spare groups found no room" }

# coverage
# Grid points that fall on a macro leave the channels beside it far from any group. Points of
# the rows are sampled every micron and every fourth row, and a group is added at the sample
# farthest from its nearest group until every sample lies within reach.
set samples {}
set step [expr {round(1.0 * $dbu)}]
for {set k 0} {$k < [llength $row_ys]} {incr k 4} {
    set y [expr {[lindex $row_ys $k] + $row_height / 2}]
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[row_at $rows [lindex $row_ys $k] $x $x] eq ""} continue
        if {[in_keep_out $macro_boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
        lappend samples [list $x $y [nearest_group $planned $x $y]]
    }
}
set reach [expr {$spare_reach * $dbu}]
for {set added 0} {$added < 40} {incr added} {
    set worst ""
    foreach sample $samples {
        if {$worst eq "" || [lindex $sample 2] > [lindex $worst 2]} { set worst $sample }
    }
    if {[lindex $worst 2] <= $reach} break
    lassign $worst target_x target_y
    set place [place_group $target_x $target_y]
    if {$place eq ""} { utl::error FLW 915 "no room for a spare group near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]" }
    set entry [list $target_x $target_y {*}$place]
    lappend planned $entry
    lappend occupied [group_box $place]
    set samples [lmap sample $samples {
        lassign $sample x y distance
        list $x $y [expr {min($distance, [nearest_group [list $entry] $x $y])}]
    }]
}
puts "spare cells: $added groups added for coverage"

puts $plan "groups [llength $planned]"
set index 0
foreach entry $planned {
    lassign $entry target_x target_y x y
    set group [format %02d $index]
    set nets [dict create \
        hi [odb::dbNet_create $block "spare_g${group}_hi"] \
        lo [odb::dbNet_create $block "spare_g${group}_lo"]]
    place_cells $block $lower_row $group $x $y $rows $nets $site_width
    place_cells $block $upper_row $group $x [expr {$y + $row_height}] $rows $nets $site_width
    [[$block findInst "spare_g${group}_tiehi"] findITerm H] connect [dict get $nets hi]
    [[$block findInst "spare_g${group}_tielo"] findITerm L] connect [dict get $nets lo]
    [[$block findInst "spare_g${group}_flop"] findITerm CLK] connect $clock_net
    dict for {tie net} $nets { $net setDoNotTouch 1 }
    lassign [group_box [list $x $y]] x0 y0 x1 y1
    puts $plan [format "group %s %.3f %.3f %.3f %.3f %.3f %.3f" $group [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    incr index
}
close $plan

# supplies, placement status and protection
global_connect
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr spares
}
puts "spare cells: $index groups, $spares instances, grid $columns x $lines at [format %.2f [expr {$step_x / $dbu}]] x [format %.2f [expr {$step_y / $dbu}]] um"
