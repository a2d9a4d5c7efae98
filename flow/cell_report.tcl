# instance counts of a stage: the standard cells without taps, end caps and filler, the hold buffers that
# repair added (named hold*), and those of them that lie between a scan flop's output and the next
# flop's scan input, found by walking back from every scan input through buffers and inverters.
# Spares are counted among the instances and on their own, and a stage that has resized, removed,
# moved or freed one stops the flow.
proc spare_report {channel} {
    set block [ord::get_db_block]
    set plan [open $::env(REPORTS_DIR)/spares_plan.txt]
    set groups [lindex [gets $plan] 1]
    close $plan
    set expected {INVx1 INVx2 NAND2x1 NOR2x1 AOI22x1 OAI21x1 XOR2x2 BUFx2 SDFHx1 TIEHIx1 TIELOx1}
    set masters [dict create]
    set faults {}
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        dict incr masters [regsub {_ASAP7_75t_L$} [$master getName] {}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$inst getPlacementStatus] ni {LOCKED FIXED}} { lappend faults "[$inst getName] is [$inst getPlacementStatus]" }
        if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont-touch" }
    }
    set total 0
    foreach name $expected {
        set count [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
        if {$count != $groups} { lappend faults "$count spare $name cells, the plan has $groups" }
        incr total $count
    }
    dict for {name count} $masters {
        if {$name ni $expected} { lappend faults "$count spare cells of master $name" }
    }
    puts $channel [format "spares %d instances in %d groups, area %.1f um2" $total $groups $area]
    foreach fault $faults { puts $channel "spare_fault $fault" }
    return $faults
}

proc cell_report {path stage} {
    set block [ord::get_db_block]
    set instances 0
    set area 0.0
    set hold 0
    set hold_area 0.0
    set hold_masters [dict create]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr instances
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr hold
            set hold_area [expr {$hold_area + $cell_area}]
            dict incr hold_masters $name
        }
    }
    set on_scan {}
    set scan_links 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm SI] getNet]
        incr scan_links
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            if {[string match hold* [$driver getName]]} { lappend on_scan [$driver getName] }
            set net [[$driver findITerm A] getNet]
        }
    }
    set on_scan [llength [lsort -unique $on_scan]]
    set channel [open $path w]
    puts $channel "stage $stage"
    puts $channel [format "instances %d standard cells without taps, end caps and filler, area %.1f um2" $instances $area]
    puts $channel [format "hold_buffers %d, area %.1f um2" $hold $hold_area]
    puts $channel "hold_buffers_on_scan_inputs $on_scan of $scan_links scan inputs"
    puts $channel "hold_buffers_elsewhere [expr {$hold - $on_scan}]"
    dict for {name count} $hold_masters { puts $channel "hold_master $name $count" }
    set faults [spare_report $channel]
    close $channel
    if {[llength $faults]} { utl::error FLW 914 "stage $stage changed the spares: [lindex $faults 0]" }
    puts "cell report $stage: $instances instances, $hold hold buffers, $on_scan on scan inputs"
}
