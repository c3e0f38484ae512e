# Pin placement

source [file join [file dirname [info script]] bank_columns.tcl]
set die_box [[ord::get_db_block] getDieArea]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]

# Place a column of pins on a side edge, centred on the middle band
proc place_column {names x layer center pitch} {
    set y [expr {$center + ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size {0.2 0.024} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set band_center [expr {($core_y0 + $bank_height + $core_y1 - $bank_height) / 2.0}]

# Ingress on the west edge
puts "pins: ingress on the west edge"
set ingress [concat in_valid in_ready in_last [bus in_data 64]]
place_column $ingress 0 M4 $band_center 0.96

# Peak stream on the east edge
puts "pins: peak stream on the east edge"
set peak [concat pk_valid pk_ready [bus pk_data 64]]
place_column $peak $die_x1 M4 $band_center 0.96

# Core clock over the channel of the second north pair
# It sits near mid-north, where the root gate and the trunk start. A
# revision that must keep an earlier clock entry sets XTC_CLOCK_X, and
# the north pins around it then keep their positions too.
set clock_x [lindex $channel_center 1]
if {[info exists ::env(XTC_CLOCK_X)] && $::env(XTC_CLOCK_X) ne ""} {
    set clock_x $::env(XTC_CLOCK_X)
}
puts "pins: clk_core at x = $clock_x"
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_y1] \
    -pin_size {0.024 0.2} -force_to_die_boundary

# Remaining north pins in the west 85% of the width
# The pins keep clear of clk_core by 4 um on each side.
set north [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8] presetn pclk \
    apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr rst_core_n]
set pitch 1.8
set x 6.0
puts "pins: [llength $north] pins on the north edge"
foreach name $north {
    if {abs($x - $clock_x) < 4.0} { set x [expr {$clock_x + 4.0}] }
    place_pin -pin_name $name -layer M5 -location [list $x $die_y1] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set north_limit [expr {0.85 * $die_x1}]
if {$x - $pitch > $north_limit} {
    utl::error FLW 901 "north pins reach x = [expr {$x - $pitch}] um, beyond $north_limit um"
}
