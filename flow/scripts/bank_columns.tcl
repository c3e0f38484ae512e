# Bank columns of the floorplan

# Set out four facing pairs of banks across the core, with equal gaps
# between the pairs and at both ends. Each pair is an MY bank, a channel
# and an R0 bank, so the pins of both face the channel. Results are in um.
set bank_width 16.72
set bank_height 42.0
set bank_channel 14.0
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($core_x1 - $core_x0 - 4 * $pair_width) / 5.0}]

# Snap each left edge to the site grid
set site_width 0.054
set bank_left {}
set channel_center {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_x0 + $pair_gap + $pair * ($pair_width + $pair_gap)}]
    set left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]
    set right [expr {$left + $bank_width + $bank_channel}]
    set right [expr {$core_x0 + round(($right - $core_x0) / $site_width) * $site_width}]
    lappend bank_left $left $right
    lappend channel_center [expr {($left + $bank_width + $right) / 2.0}]
}
