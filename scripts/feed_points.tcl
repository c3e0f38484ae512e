# Supply feed points

# The SoC lands a 16 um bump of each rail every 43.2 um in both directions
# on the block's M9 straps, VDD and VSS bumps on alternate straps. Each bump
# is given to sign-off as three points on the strap below it, at its centre
# and 7 um either side. The lines printed here are the [power] sources of
# the revision's sign-off configuration.
set database $::env(FEED_DB)
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch 43.2
set rows {21.6 64.8 108.0 151.2}

# Collect the M9 strap centres of each rail
foreach rail {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
            lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set centres($rail) [lsort -real -unique $found]
}

# Take every other strap, VDD from the first and VSS from the second
foreach rail {VDD VSS} first {0 1} {
    set lines {}
    set straps $centres($rail)
    for {set index $first} {$index < [llength $straps]} {incr index 2} {
        set x [lindex $straps $index]
        foreach y $rows {
            foreach offset {-7.0 0.0 7.0} {
                lappend lines [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts "sources.$rail = \["
    foreach line $lines { puts "    $line," }
    puts "\]"
}
