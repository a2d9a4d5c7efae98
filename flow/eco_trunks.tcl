# clock trunk nets with wire off M6 and M7 away from their pins
# The router keeps the trunks to M6 and M7 as far as it can, and may still jog on another layer
# where reserved tracks meet. A shape on another layer counts as pin access when it lies within
# the given distance of one of the net's pins; every other such shape marks the net for routing
# again in the ECO.
proc trunk_box_near_pins {box areas} {
    lassign $box x0 y0 x1 y1
    foreach area $areas {
        lassign $area a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} { return 1 }
    }
    return 0
}

proc trunks_off_layers {nets access_um} {
    set block [ord::get_db_block]
    set access [expr {round($access_um * [$block getDbUnitsPerMicron])}]
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set areas {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend areas [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
        }
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        set off 0
        while {!$off && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [$path_shape cget -point]
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {[$layer getType] ne "ROUTING"} continue
                        lappend boxes [list [$layer getName] [expr {[$point getX] + [$box xMin]}] \
                            [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
                            [expr {[$point getY] + [$box yMax]}]]
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax]]
                }
                set wrong 0
                set near 1
                foreach box $boxes {
                    if {[lindex $box 0] ni {M6 M7}} { set wrong 1 }
                    if {![trunk_box_near_pins [lrange $box 1 end] $areas]} { set near 0 }
                }
                if {$wrong && !$near} { set off 1; break }
            }
        }
        if {$off} { lappend found $net }
    }
    return $found
}
