# instance counts of a stage: the standard cells without taps, end caps and filler, the hold buffers that
# repair added (named hold*), and those of them that lie between a scan flop's output and the next
# flop's scan input, found by walking back from every scan input through buffers and inverters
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
        if {![string match SDF* [[$inst getMaster] getName]]} continue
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
    close $channel
    puts "cell report $stage: $instances instances, $hold hold buffers, $on_scan on scan inputs"
}
