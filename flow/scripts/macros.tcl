# Macro placement

source [file join [file dirname [info script]] bank_columns.tcl]
set block [ord::get_db_block]

# Centre the second pair's channel under a fixed clock entry
# The pairs west of it share the space west of the channel equally, and
# the two pairs east of it share the rest. Revision B uses this because
# its clock pin keeps the revision A position on a narrower core.
if {[info exists ::env(XTC_CLOCK_X)] && $::env(XTC_CLOCK_X) ne ""} {
    set clock_left [expr {$::env(XTC_CLOCK_X) - $bank_channel / 2.0 - $bank_width}]
    set west_gap [expr {($clock_left - $core_x0 - $pair_width) / 2.0}]
    set east_gap [expr {($core_x1 - $clock_left - 3 * $pair_width) / 3.0}]
    if {$west_gap < 2.16 || $east_gap < 2.16} {
        utl::error FLW 912 "pairs do not fit around the clock entry, gaps $west_gap and $east_gap um"
    }
    set bank_left {}
    set channel_center {}
    for {set pair 0} {$pair < 4} {incr pair} {
        if {$pair < 2} {
            set left [expr {$core_x0 + $west_gap + $pair * ($pair_width + $west_gap)}]
        } else {
            set left [expr {$clock_left + $pair_width + $east_gap + ($pair - 2) * ($pair_width + $east_gap)}]
        }
        set left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]
        set right [expr {$left + $bank_width + $bank_channel}]
        set right [expr {$core_x0 + round(($right - $core_x0) / $site_width) * $site_width}]
        lappend bank_left $left $right
        lappend channel_center [expr {($left + $bank_width + $right) / 2.0}]
    }
    puts [format "macros: pairs set around the clock entry, gaps %.2f um west and %.2f um east" \
        $west_gap $east_gap]
}

# Find the macros by master
set banks {}
set stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            utl::error FLW 910 "bank [$inst getName] has no index in its name"
        }
        dict set banks $index $inst
    } elseif {$master eq "fakeram7_128x64"} {
        lappend stores $inst
    }
}
if {[dict size $banks] != 16 || [llength $stores] != 2} {
    utl::error FLW 911 "expected 16 banks and 2 stores, found [dict size $banks] and [llength $stores]"
}

# Place the banks in two rows of eight, flush with the core edges
# Group g (banks 4g to 4g+3) takes two neighbouring pairs, so its
# first-level mux can sit between its channels. Groups 0 and 1 are the
# north row, groups 2 and 3 the south row.
# Lower the north row onto the M4 track grid (0.048 um from the die
# origin). The banks' M4 pins then sit on tracks as in the south row;
# off-track pins at bank 7 left the detailed router without a path.
set north_y [expr {$core_y1 - $bank_height}]
set north_y [expr {floor($north_y / 0.048 + 1e-6) * 0.048}]
set south_y $core_y0
dict for {index inst} $banks {
    set y [expr {$index < 8 ? $north_y : $south_y}]
    set column [expr {$index % 8}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set x [lindex $bank_left $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macros: bank $index at ($x, $y) $orient"
}

# Place the stores in the middle band, pins to the west
# The kernel store sits by the lanes in the middle, the peak store by the
# selector and the peak output towards the east end.
set store_height 21.6
set store_y [expr {($core_y0 + $core_y1 - $store_height) / 2.0}]
# Snap to 2.16 um, a multiple of both the row height and the M4 track
# pitch, so that the store pins sit on M4 tracks like the banks' pins.
set store_y [expr {$core_y0 + round(($store_y - $core_y0) / 2.16) * 2.16}]
foreach inst $stores {
    if {[string match *u_kernel_store* [$inst getName]]} {
        set x [expr {$core_x0 + 0.45 * ($core_x1 - $core_x0)}]
    } else {
        set x [expr {$core_x0 + 0.75 * ($core_x1 - $core_x0)}]
    }
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $store_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] at ($x, $store_y) R0"
}

# Thin out the cells in each bank channel
# The channels hold the per-bank controls and the group muxes, but the
# placer would pack them and leave no tracks for the 64-bit buses.
foreach row [list $north_y $south_y] {
    foreach center $channel_center {
        set x0 [expr {round(($center - $bank_channel / 2.0) * $dbu)}]
        set x1 [expr {round(($center + $bank_channel / 2.0) * $dbu)}]
        set y0 [expr {round($row * $dbu)}]
        set y1 [expr {round(($row + $bank_height) * $dbu)}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity 50
    }
}
puts "macros: [expr {2 * [llength $channel_center]}] channel blockages at 50%"
