# scan twin of a plain flop master, or empty
proc scan_twin {master_name} {
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin]} { return $twin }
    if {[regsub {^DFFLQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFL\1} twin]} { return $twin }
    return ""
}

proc is_buffer_or_inverter {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# flops whose data pin is reached from the output of inst through buffers and inverters only
proc flops_fed_by {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer_or_inverter $load]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] isSequential]} {
                lappend found $load
            }
        }
    }
    return [lsort -unique $found]
}

# the plain flops behind each asynchronous reset synchronizer stay out of the chains
proc reset_sync_flops {block} {
    set async {}
    foreach inst [$block getInsts] {
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { lappend async $inst }
    }
    set plain {}
    set frontier $async
    foreach stage {1 2} {
        set next {}
        foreach inst $frontier {
            foreach flop [flops_fed_by $inst] {
                if {$flop in $async || $flop in $plain} continue
                lappend next $flop
            }
        }
        set next [lsort -unique $next]
        lappend plain {*}$next
        set frontier $next
    }
    return $plain
}

# clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# plain flops that get a scan twin
proc swappable_flops {block} {
    set excluded [reset_sync_flops $block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
        if {$inst in $excluded} continue
        lappend flops $inst
    }
    return $flops
}

# flop that drives a data pin through buffers and inverters, or empty
proc data_source {inst} {
    set iterm [$inst findITerm D]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} { return $source }
        if {![is_buffer_or_inverter $source]} { return "" }
        set iterm [$source findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
}

# a chain must not end on the first stage of a synchronizer, whose data comes from the other clock
proc ends_on_synchronizer {chain domain} {
    set source [data_source [lindex $chain end]]
    if {$source eq "" || [[$source getMaster] isBlock]} { return 0 }
    set source_root [clock_root [$source findITerm CLK]]
    expr {$source_root ne "" && $source_root ne $domain}
}

# scan flops by clock domain; a scan flop clocked from elsewhere stops the flow
# Spare flops stay off the chains.
proc scan_domains {block} {
    set domains [dict create core_clk {} apb_clk {}]
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            utl::error FLW 902 "scan flop [$inst getName] is clocked from '$root'"
        }
        dict lappend domains $root $inst
    }
    set ::spare_flops $spares
    puts "scan flops: $spares spare flops left out of the chains"
    return $domains
}
