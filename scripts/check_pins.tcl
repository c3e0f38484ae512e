# Pin position check

set root [file normalize [file join [file dirname [info script]] ..]]
set reference_file $root/build/reva/results/asap7/xtc/base/3_3_place_gp.odb
set check_file $root/build/revb/results/asap7/xtc/base/3_3_place_gp.odb
if {[info exists ::env(PINS_REFERENCE)]} { set reference_file $::env(PINS_REFERENCE) }
if {[info exists ::env(PINS_ODB)]} { set check_file $::env(PINS_ODB) }
# With PINS_EXACT = 1 the outline and every pin, east ones included, must
# equal the reference's (a layout in the reference's own outline).
set exact [expr {[info exists ::env(PINS_EXACT)] && $::env(PINS_EXACT) eq "1"}]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "pins: FAIL $message"
}

# Read a database into its own block
proc load_block {file} {
    puts "pins: reading $file"
    if {![file exists $file]} {
        puts "pins: FAIL $file is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# List the pin shapes of every signal port as {layer x0 y0 x1 y1}
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

# Sort pin names north to south by the centre of their first shape
proc north_to_south {shapes names} {
    set keyed {}
    foreach name $names {
        lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
        lappend keyed [list [expr {$y0 + $y1}] $name]
    }
    set ordered {}
    foreach item [lsort -integer -decreasing -index 0 $keyed] { lappend ordered [lindex $item 1] }
    return $ordered
}

set reference [load_block $reference_file]
set revision [load_block $check_file]
set reference_die [$reference getDieArea]
set revision_die [$revision getDieArea]

# Compare the outlines
set reference_dbu [[[$reference getDataBase] getTech] getDbUnitsPerMicron]
set revision_dbu [[[$revision getDataBase] getTech] getDbUnitsPerMicron]
if {$reference_dbu != $revision_dbu} { fail "database units differ, $reference_dbu and $revision_dbu" }
foreach edge {xMin yMin yMax} {
    if {[$reference_die $edge] != [$revision_die $edge]} {
        fail "die $edge is [$revision_die $edge], not [$reference_die $edge] as in the reference"
    }
}
if {$exact && [$reference_die xMax] != [$revision_die xMax]} {
    fail "die xMax is [$revision_die xMax], not [$reference_die xMax] as in the reference"
}
puts [format "pins: die widths %.3f um (reference) and %.3f um" \
    [expr {[$reference_die dx] / double($reference_dbu)}] [expr {[$revision_die dx] / double($revision_dbu)}]]

set reference_shapes [pin_shapes $reference]
set revision_shapes [pin_shapes $revision]

# Check that both have the same ports
foreach name [dict keys $reference_shapes] {
    if {![dict exists $revision_shapes $name]} { fail "port $name is missing" }
}
foreach name [dict keys $revision_shapes] {
    if {![dict exists $reference_shapes $name]} { fail "port $name is not in the reference" }
}

# Sort the reference pins into east and fixed
set east {}
set fixed {}
dict for {name boxes} $reference_shapes {
    if {![llength $boxes]} {
        fail "port $name is not placed in the reference"
        continue
    }
    set on_east 0
    foreach box $boxes {
        if {[lindex $box 3] == [$reference_die xMax]} { set on_east 1 }
    }
    if {$on_east} { lappend east $name } else { lappend fixed $name }
    if {$on_east != [string match pk_* $name]} {
        fail "port $name is [expr {$on_east ? {} : {not }}]on the east edge of the reference"
    }
}
puts "pins: [llength $fixed] west, north and south pins, [llength $east] east pins"

# Check the west, north and south pins
set moved 0
foreach name $fixed {
    if {![dict exists $revision_shapes $name]} continue
    set expected [dict get $reference_shapes $name]
    set found [dict get $revision_shapes $name]
    if {$found ne $expected} {
        incr moved
        fail "pin $name is at {$found}, not {$expected}"
    }
}
puts "pins: [expr {[llength $fixed] - $moved}] of [llength $fixed] fixed pins in place"

# Check the east pins on the new edge
set shifted 0
set placed_east {}
foreach name $east {
    if {![dict exists $revision_shapes $name]} continue
    set expected [dict get $reference_shapes $name]
    set found [dict get $revision_shapes $name]
    if {![llength $found]} {
        fail "east pin $name is not placed"
        continue
    }
    lappend placed_east $name
    if {[llength $found] != [llength $expected]} {
        fail "east pin $name has [llength $found] shapes, not [llength $expected]"
    }
    foreach box $found reference_box $expected {
        if {$box eq "" || $reference_box eq ""} continue
        lassign $box layer x0 y0 x1 y1
        if {$x1 != [$revision_die xMax]} { fail "east pin $name ends at x = $x1, not on the east edge" }
        if {$layer ne [lindex $reference_box 0]} {
            fail "east pin $name is on $layer, not [lindex $reference_box 0]"
        }
        if {$y0 != [lindex $reference_box 2] || $y1 != [lindex $reference_box 4]} { incr shifted }
    }
}
puts "pins: [llength $east] east pins checked on the new edge, $shifted moved along it"

# Check the east pins exactly
if {$exact} {
    set east_moved 0
    foreach name $east {
        if {![dict exists $revision_shapes $name]} continue
        set expected [dict get $reference_shapes $name]
        set found [dict get $revision_shapes $name]
        if {$found ne $expected} {
            incr east_moved
            fail "east pin $name is at {$found}, not {$expected}"
        }
    }
    puts "pins: [expr {[llength $east] - $east_moved}] of [llength $east] east pins exactly in place"
}

# Check the east pin order
set reference_order [north_to_south $reference_shapes $placed_east]
set revision_order [north_to_south $revision_shapes $placed_east]
if {$reference_order ne $revision_order} {
    foreach expected $reference_order found $revision_order {
        if {$expected ne $found} {
            fail "east pin order differs, $found stands where $expected was"
            break
        }
    }
} else {
    puts "pins: east pins keep their order"
}

if {$failures} {
    puts "pins: $failures checks failed"
    exit 1
}
puts "pins: all checks passed"
