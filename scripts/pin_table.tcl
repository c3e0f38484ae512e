# Pin table

# PINS_DB is a routed database, PINS_OUT the document written from it.
# PINS_REVISION (A or B) and PINS_RUN (the run that built the database)
# go into its title and first paragraph.
foreach name {PINS_DB PINS_OUT PINS_REVISION PINS_RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pin table: FAIL $name is not set"
        exit 1
    }
}
set database $::env(PINS_DB)
set out_file $::env(PINS_OUT)
set revision $::env(PINS_REVISION)
set run $::env(PINS_RUN)
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "pin table: FAIL $message"
}

# Read the database
puts "pin table: reading $database"
if {![file exists $database]} {
    puts "pin table: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}
puts "pin table: die [um [$die dx]] x [um [$die dy]] um"

# Find the side, layer and centre of every signal pin
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        fail "pin $name is not on the die edge"
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {$direction ni {input output}} {
        fail "pin $name has direction $direction"
    }
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set size "[um [$box getDX]] x [um [$box getDY]]"
    lappend rows [list $side $name $direction $layer $x $y $size]
}
puts "pin table: [llength $rows] signal pins"
if {![llength $rows]} { fail "the database has no signal pins" }

# Order each side along its edge, west and east from north to south
set ordered {}
foreach side {west north east south} {
    set members [lsearch -all -inline -index 0 $rows $side]
    if {$side eq "north" || $side eq "south"} {
        set members [lsort -integer -index 4 $members]
    } else {
        set members [lsort -integer -decreasing -index 5 $members]
    }
    set count($side) [llength $members]
    lappend ordered {*}$members
}
puts "pin table: $count(west) west, $count(north) north, $count(east) east, $count(south) south"
if {$failures} {
    puts "pin table: $failures pins could not be listed, nothing written"
    exit 1
}

# Format a table with columns as wide as their longest entry
proc table {header lines} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach line $lines {
        set index 0
        foreach cell $line {
            if {[string length $cell] > [lindex $widths $index]} { lset widths $index [string length $cell] }
            incr index
        }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set text [join $rule "  "]\n
    foreach line [list $header {*}$lines] {
        set cells {}
        foreach cell $line width $widths { lappend cells [format "%-*s" $width $cell] }
        append text [string trimright [join $cells "  "]]\n
        if {$line eq $header} { append text [join $rule "  "]\n }
    }
    append text [join $rule "  "]\n
    return $text
}

# Summarize each side
set summary {}
foreach side {west north east south} {
    set members [lsearch -all -inline -index 0 $ordered $side]
    if {![llength $members]} continue
    set layers [lsort -unique [lmap member $members {lindex $member 3}]]
    set sizes [lsort -unique [lmap member $members {lindex $member 6}]]
    set along [expr {$side in {north south} ? 4 : 5}]
    set positions [lsort -integer [lmap member $members {lindex $member $along}]]
    lappend summary [list $side [llength $members] [join $layers ", "] [join $sizes ", "] \
        "[um [lindex $positions 0]] to [um [lindex $positions end]]"]
}

# Write the document
set title "Illkirch-XTC revision $revision pins"
set handle [open $out_file w]
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "This table is written by scripts/pin_table.tcl from the routed database"
puts $handle "of run $run and is not edited by hand. The die is [um [$die dx]] x [um [$die dy]] um"
puts $handle "with its origin at the south-west corner. Each pin is one rectangle on"
puts $handle "the die edge, and its position is the centre of that rectangle in um."
puts $handle ""
puts $handle [table {Side Pins Layer {Shape (um)} {Span along the edge (um)}} $summary]
set lines {}
foreach member $ordered {
    lassign $member side name direction layer x y
    lappend lines [list $name $direction $side $layer [um $x] [um $y]]
}
puts -nonewline $handle [table {Pin Direction Side Layer x y} $lines]
close $handle
puts "pin table: wrote $out_file"
