# Supply feed points

# The SoC lands a 16 um bump of each rail every 43.2 um in both directions,
# VDD columns from x = 16.16 um and VSS columns from x = 34.56 um, in rows
# from y = 21.6 um. Each bump is given to sign-off as three points, at its
# centre row and 7 um either side, on every M9 strap of its rail that lies
# under the pad. The lines printed here are the [power] sources of the
# revision's sign-off configuration.
set database $::env(FEED_DB)
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch 43.2
set half_pad 8.0
set rows {21.6 64.8 108.0 151.2}
array set first_column {VDD 16.16 VSS 34.56}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Collect the M9 straps of each rail
foreach rail {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $width]
        }
    }
    set straps($rail) [lsort -real -index 0 -unique $found]
    puts "# feed: $rail has [llength $straps($rail)] M9 straps"
}

# Place three points on each strap under each bump
foreach rail {VDD VSS} {
    set lines {}
    set bumps 0
    for {set x $first_column($rail)} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        set under {}
        foreach strap $straps($rail) {
            lassign $strap centre width
            if {abs($centre - $x) <= $half_pad - $width / 2.0 + 1e-6} {
                lappend under $centre
            }
        }
        if {[llength $under] == 0} {
            puts "# feed: FAIL no $rail strap under the bump column at x = $x"
            exit 1
        }
        foreach y $rows {
            incr bumps
            foreach centre $under {
                foreach offset {-7.0 0.0 7.0} {
                    lappend lines [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
                }
            }
        }
    }
    puts "# feed: $rail has $bumps bumps and [llength $lines] points"
    puts "sources.$rail = \["
    foreach line $lines { puts "    $line," }
    puts "\]"
}
