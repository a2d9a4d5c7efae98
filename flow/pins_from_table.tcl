# pins from a table
# Every signal pin is placed and fixed where the table has it, with its own layer and box, so that
# a block built to stand in for another keeps that block's pins.
set block [ord::get_db_block]
set table [open $::env(PIN_TABLE)]
set placed 0
set header {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    foreach key $header value $fields { set pin($key) $value }
    if {[$block findBTerm $pin(pin)] eq "NULL"} { utl::error FLW 930 "pin $pin(pin) of the table is not a port of the block" }
    set centre_x [expr {$pin(x_um) + ($pin(x0_um) + $pin(x1_um)) / 2.0}]
    set centre_y [expr {$pin(y_um) + ($pin(y0_um) + $pin(y1_um)) / 2.0}]
    set size [list [expr {$pin(x1_um) - $pin(x0_um)}] [expr {$pin(y1_um) - $pin(y0_um)}]]
    place_pin -pin_name $pin(pin) -layer $pin(layer) -location [list $centre_x $centre_y] -pin_size $size
    incr placed
}
close $table

# a signal port that the table leaves out would be placed freely later
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {FIXED FIRM LOCKED}} {
        utl::error FLW 931 "port [$bterm getName] has no place in $::env(PIN_TABLE)"
    }
}
puts "pins from table: $placed placed and fixed"
