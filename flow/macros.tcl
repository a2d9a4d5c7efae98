# macro places
# Level 1 is one column flush with the south edge and level 2 a facing pair beside it, both with
# their pins towards the walker channels. The count banks stand flush with the north edge, east
# of the centre, in columns of two. Four banks form one facing pair of columns, and eight form two
# facing pairs that stand back to back. A strip along the east edge stays free of macros for the
# copy register, the credit ledger and the east pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# band figures, in um, by block
# west_band: from the core's west edge to level 1, for the descriptor input and the walkers' west
# side. level_channel_1 and level_channel_2: between level 1 and level 2 and between the two level 2
# macros, for the walkers' macro pins. east_strip: from the east bank column to the core's east edge,
# for the copy output register, the credit ledger and the east pins. level2_gap_min: the least
# distance from level 2 to the west bank column, which stands where the east strip puts the banks.
# Release 1.2's outline (the base and the derivative perham_repl_b8) keeps the figures that it was
# laid out with. The second footprint perham_repl_b8s is 13.23 um narrower and 8.1 um lower; its
# bank columns and east strip keep their distances from the east edge, and the width comes out of
# the west band (the sparsest band of release 1.5.1's placement, 41% of its free area) and the two
# level channels (48% and 56%), each kept wide enough for what it held at the footprint's placement
# density, while the gap beside level 2 (61%) keeps its 12.6 um (the band budget of run r34).
set figures {
    perham_repl     {west_band 24.0 level_channel_1 18.0 level_channel_2 18.0 east_strip 28.0 level2_gap_min 10.0}
    perham_repl_b8  {west_band 24.0 level_channel_1 18.0 level_channel_2 18.0 east_strip 28.0 level2_gap_min 10.0}
    perham_repl_b8s {west_band 16.4 level_channel_1 14.4 level_channel_2 16.0 east_strip 28.0 level2_gap_min 12.5}
}
if {![dict exists $figures $::env(DESIGN_NAME)]} { utl::error FLW 909 "no band figures for $::env(DESIGN_NAME)" }
dict with figures $::env(DESIGN_NAME) {}
set narrow_width 16.72
set short_height 42.0
set row_height 0.27

# channel between the pin edges of a facing pair of count bank columns, by bank master
set count_channels {fakeram_256x64 20.0 fakeram7_256x32 15.0}

# macro heights rounded up to whole rows, so that stacked macros keep on the row grid
set short_rows [expr {ceil($short_height / $row_height) * $row_height}]

proc find_macro {block name} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} { return [$inst getName] }
    }
    error "no macro instance named $name"
}

# level 1
set level1_x [expr {$core_x + $west_band}]
place_macro -macro_name [find_macro $block u_entry_mem1] -location [list $level1_x $core_y] -orientation MY
place_macro -macro_name [find_macro $block u_entry_mem0] -location [list $level1_x [expr {$core_y + $short_rows}]] -orientation R180

# level 2
set level2a_x [expr {$level1_x + $narrow_width + $level_channel_1}]
set level2b_x [expr {$level2a_x + $narrow_width + $level_channel_2}]
place_macro -macro_name [find_macro $block u_copy_mem0] -location [list $level2a_x $core_y] -orientation MY
place_macro -macro_name [find_macro $block u_copy_mem1] -location [list $level2b_x $core_y] -orientation R0

# count banks
# Banks are found by name, and their master sets the column width and the channel. Each facing
# pair takes the next four banks from the west, the upper and lower bank of its west column and
# then of its east column, with their pins towards the channel. Upper banks are mirrored in y, so
# that the address pins of a column meet at its middle.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_count_bank([0-9]+)([./]|$)} [$inst getName] -> - index]} {
        lappend banks [list $index [$inst getName] [[$inst getMaster] getName]]
    }
}
set banks [lsort -integer -index 0 $banks]
set bank_master [lindex $banks 0 2]
if {[llength $banks] % 4 != 0 || [llength [lsort -unique [lmap bank $banks { lindex $bank 2 }]]] != 1} {
    utl::error FLW 907 "count banks must come in fours of one master, found [llength $banks]"
}
if {![dict exists $count_channels $bank_master]} { utl::error FLW 908 "no channel is set for count banks of $bank_master" }
set count_channel [dict get $count_channels $bank_master]
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set pairs [expr {[llength $banks] / 4}]

set pair_width [expr {2 * $bank_width + $count_channel}]
set east_column_x [expr {$core_x + $core_width - $east_strip - $bank_width}]
set west_column_x [expr {$east_column_x - $count_channel - $bank_width - ($pairs - 1) * $pair_width}]
set upper_y [expr {$core_y + floor(($core_height - $short_height) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - $short_rows}]
if {$west_column_x < $level2b_x + $narrow_width + $level2_gap_min} {
    utl::warn FLW 901 "count banks at x $west_column_x crowd level 2, which ends at [expr {$level2b_x + $narrow_width}]"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$east_column_x - $count_channel - $bank_width - ($pairs - 1 - $pair) * $pair_width}]
    set east_x [expr {$east_column_x - ($pairs - 1 - $pair) * $pair_width}]
    set places [list $west_x $upper_y R180 $west_x $lower_y MY $east_x $upper_y MX $east_x $lower_y R0]
    foreach bank [lrange $banks [expr {4 * $pair}] [expr {4 * $pair + 3}]] {x y orient} $places {
        place_macro -macro_name [lindex $bank 1] -location [list $x $y] -orientation $orient
    }
}

puts [format "band figures: west band %.3f, level channels %.3f and %.3f, gap beside level 2 %.3f, east strip %.3f" \
    $west_band $level_channel_1 $level_channel_2 [expr {$west_column_x - $level2b_x - $narrow_width}] $east_strip]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts [format "macro %s at %.3f %.3f %s" [$inst getName] \
            [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
            [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
    }
}
