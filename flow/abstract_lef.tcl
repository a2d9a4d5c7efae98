set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set design $::env(DESIGN_NAME)
set lef_path $::env(VIEWS_DIR)/$design.lef

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# free rectangles of an area less its holes, swept along x
# Strips between the holes' x edges are merged where their free spans agree.
proc free_rects {area holes} {
    lassign $area ax0 ay0 ax1 ay1
    set edges [list $ax0 $ax1]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]
    set strips {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set x0 [lindex $edges $i]
        set x1 [lindex $edges [expr {$i + 1}]]
        set taken {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $x1 && $hx1 > $x0} { lappend taken [list $hy0 $hy1] }
        }
        set spans {}
        set low $ay0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span y0 y1
            if {$y0 > $low} { lappend spans [list $low $y0] }
            set low [expr {max($low, $y1)}]
        }
        if {$low < $ay1} { lappend spans [list $low $ay1] }
        if {[llength $strips] && [lindex $strips end 2] eq $spans && [lindex $strips end 1] == $x0} {
            lset strips end 1 $x1
        } else {
            lappend strips [list $x0 $x1 $spans]
        }
    }
    set rects {}
    foreach strip $strips {
        lassign $strip x0 x1 spans
        foreach span $spans { lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $rects
}

proc transpose {boxes} {
    lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }
}

# signal pins and the supply straps
set pins {}
set holes [dict create]
set named {}
foreach bterm [$block getBTerms] { lappend named [list [$bterm getName] $bterm] }
foreach entry [lsort -index 0 $named] {
    set bterm [lindex $entry 1]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list $name $shape]

            # Each pin's hole reaches the layer's wide-metal spacing beyond its shape, so that
            # a chip wire that lands on the pin is clear of the obstruction around it.
            set margin [$layer getSpacing [expr {10 * [$layer getWidth]}] 0]
            lassign $shape x0 y0 x1 y1
            dict lappend holes $name [list [expr {max($x0 - $margin, [lindex $die_box 0])}] \
                [expr {max($y0 - $margin, [lindex $die_box 1])}] [expr {min($x1 + $margin, [lindex $die_box 2])}] \
                [expr {min($y1 + $margin, [lindex $die_box 3])}]]
        }
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}

set straps [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name ni {M8 M9}} continue
            dict lappend straps "$net_name $name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# obstructions
# M1 to M5 and their cuts are closed, but for the holes around the signal pins.
set obstructions {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5} {
    set layer_holes {}
    if {[dict exists $holes $name]} { set layer_holes [dict get $holes $name] }
    set rects [free_rects $die_box $layer_holes]
    set along_y [transpose [free_rects [lindex [transpose [list $die_box]] 0] [transpose $layer_holes]]]
    if {[llength $along_y] < [llength $rects]} { set rects $along_y }
    lappend obstructions [list $name "" $rects]
}

# reserved tracks
# Every fourth M6 and M7 track stays open across the block, with the layer's spacing on either
# side. The strips between are written at the wire width for spacing, because the chip's router
# would otherwise hold a wire on a reserved track to the wide-metal spacing from them.
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set low [lindex $die_box [expr {$horizontal ? 1 : 0}]]
    set high [lindex $die_box [expr {$horizontal ? 3 : 2}]]
    set spans {}
    set start $low
    for {set i 0} {$i < [llength $tracks]} {incr i 4} {
        set at [lindex $tracks $i]
        if {$at - $clear > $start} { lappend spans [list $start [expr {$at - $clear}]] }
        set start [expr {$at + $clear}]
    }
    if {$start < $high} { lappend spans [list $start $high] }
    set rects {}
    foreach span $spans {
        lassign $span from to
        if {$horizontal} {
            lappend rects [list [lindex $die_box 0] $from [lindex $die_box 2] $to]
        } else {
            lappend rects [list $from [lindex $die_box 1] $to [lindex $die_box 3]]
        }
    }
    lappend obstructions [list $name " DESIGNRULEWIDTH [um [$layer getWidth]]" $rects]
    puts "abstract: $name [expr {([llength $tracks] + 3) / 4}] reserved tracks open, [llength $rects] strips"
}

set m8 {}
foreach net_name {VDD VSS} {
    if {[dict exists $straps "$net_name M8"]} { lappend m8 {*}[dict get $straps "$net_name M8"] }
}
lappend obstructions [list M8 "" $m8]

# LEF
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach pin $pins {
    lassign $pin name direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach shape $shapes {
        puts $lef "      LAYER [lindex $shape 0] ;"
        puts $lef "  [rect_line [lindex $shape 1]]"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $lef "  PIN $net_name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M9 ;"
    foreach box [lsort -integer -index 0 [dict get $straps "$net_name M9"]] { puts $lef "  [rect_line $box]" }
    puts $lef "    END"
    puts $lef "  END $net_name"
}
puts $lef "  OBS"
foreach obstruction $obstructions {
    lassign $obstruction name rule rects
    puts $lef "    LAYER $name$rule ;"
    foreach box $rects { puts $lef [rect_line $box] }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set counts [lmap obstruction $obstructions { list [lindex $obstruction 0] [llength [lindex $obstruction 2]] }]
puts "abstract: [llength $pins] signal pins, obstruction rectangles [join $counts {, }]"
