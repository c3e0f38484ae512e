# Hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set step $::env(VIEW_STEP)
proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}
if {![file exists $database]} { fail "$database is missing" }
file mkdir $out

# Layout views: parasitics, netlist and abstract
if {$step eq "layout"} {
    puts "views: layout views of $database into $out"
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # Extract the one RC corner of the kit
    # The platform's rules and setRC.tcl hold a single set of values, so the
    # same SPEF serves the slow, typical and fast timing.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/xtc.spef
    puts "views: wrote $out/xtc.spef"

    # Write the netlist without fill, decap and tap cells
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals == 0} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/xtc.v
    puts "views: wrote $out/xtc.v"

    # Read the bump feed points of the sign-off configuration
    set handle [open $::env(VIEW_FEED)]
    set text [read $handle]
    close $handle
    foreach rail {VDD VSS} {
        set start [string first "sources.$rail = \[" $text]
        if {$start < 0} { fail "no sources.$rail in $::env(VIEW_FEED)" }
        set body [string range $text $start [string first "\n\]" $text $start]]
        set feeds($rail) [regexp -all -inline {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $body]
        if {[llength $feeds($rail)] == 0} { fail "sources.$rail in $::env(VIEW_FEED) holds no point" }
    }

    # Collect each rail's straps on the bump layer
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    foreach rail {VDD VSS} {
        set straps($rail) {}
        foreach swire [[$block findNet $rail] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
                lappend straps($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $straps($rail)] == 0} { fail "$rail has no M9 strap" }
    }

    # Cut each strap under its bumps
    # A bump pad of the bump plan is 16 um square, and its feed points lie
    # on the strap below it, so the points of one bump are grouped by their
    # spacing and the pin is the strap's length under the pad.
    set pad [expr {round(16.0 * $dbu)}]
    foreach rail {VDD VSS} {
        array unset onstrap
        foreach {all layer x y} $feeds($rail) {
            if {$layer ne "M9"} { fail "feed point ($x, $y) of $rail is on $layer, not M9" }
            set px [expr {round($x * $dbu) + $x0}]
            set py [expr {round($y * $dbu) + $y0}]
            set found -1
            for {set index 0} {$index < [llength $straps($rail)]} {incr index} {
                lassign [lindex $straps($rail) $index] sx0 sy0 sx1 sy1
                if {$px >= $sx0 && $px <= $sx1 && $py >= $sy0 && $py <= $sy1} { set found $index; break }
            }
            if {$found < 0} { fail "feed point ($x, $y) of $rail is on no $rail strap" }
            lappend onstrap($found) $py
        }
        set pins($rail) {}
        set obstructions($rail) {}
        foreach index [lsort -integer [array names onstrap]] {
            lassign [lindex $straps($rail) $index] sx0 sy0 sx1 sy1
            set groups {}
            set group {}
            foreach py [lsort -integer $onstrap($index)] {
                if {[llength $group] > 0 && $py - [lindex $group 0] > $pad} {
                    lappend groups $group
                    set group {}
                }
                lappend group $py
            }
            lappend groups $group
            set bottom $sy0
            foreach group $groups {
                set centre [expr {([lindex $group 0] + [lindex $group end]) / 2}]
                set low [expr {max($sy0, $centre - $pad / 2)}]
                set high [expr {min($sy1, $centre + $pad / 2)}]
                lappend pins($rail) [list $sx0 $low $sx1 $high]
                if {$low > $bottom} { lappend obstructions($rail) [list $sx0 $bottom $sx1 $low] }
                set bottom $high
            }
            if {$bottom < $sy1} { lappend obstructions($rail) [list $sx0 $bottom $sx1 $sy1] }
        }
        for {set index 0} {$index < [llength $straps($rail)]} {incr index} {
            if {![info exists onstrap($index)]} { lappend obstructions($rail) [lindex $straps($rail) $index] }
        }
        set pins($rail) [lsort -integer -index 1 [lsort -integer -index 0 $pins($rail)]]
        puts "views: $rail has [llength $pins($rail)] bump pins on [llength [array names onstrap]] of [llength $straps($rail)] M9 straps"
    }

    # Write the abstract
    # M1 to M8 are obstructed over the whole block. On M9 only the straps
    # are, so the SoC's bump vias land on the pins alone.
    set digits [expr {int(ceil(log10($dbu)))}]
    proc um {value} {
        global digits dbu
        return [format "%.${digits}f" [expr {double($value) / $dbu}]]
    }
    proc rect {box} {
        global x0 y0
        lassign $box bx0 by0 bx1 by1
        return "RECT [um [expr {$bx0 - $x0}]] [um [expr {$by0 - $y0}]] [um [expr {$bx1 - $x0}]] [um [expr {$by1 - $y0}]] ;"
    }
    set lef [open $out/xtc.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $lef "MACRO xtc\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xtc 0 0 ;"
    puts $lef "  SIZE [um [expr {[$die xMax] - $x0}]] BY [um [expr {[$die yMax] - $y0}]] ;"
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    foreach name [lsort -dictionary $names] {
        set bterm [$block findBTerm $name]
        set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
        set shapes 0
        foreach bpin [$bterm getBPins] {
            puts $lef "    PORT"
            foreach box [$bpin getBoxes] {
                puts $lef "      LAYER [[$box getTechLayer] getName] ;"
                puts $lef "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
                incr shapes
            }
            puts $lef "    END"
        }
        if {$shapes == 0} { fail "pin $name has no shape" }
        puts $lef "  END $name"
    }
    foreach rail {VDD VSS} use {POWER GROUND} {
        puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;"
        foreach box $pins($rail) {
            puts $lef "    PORT\n      LAYER M9 ;\n        [rect $box]\n    END"
        }
        puts $lef "  END $rail"
    }
    puts $lef "  OBS"
    set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name eq "M9"} break
        puts $lef "    LAYER $name ;\n      [rect $whole]"
    }
    puts $lef "    LAYER M9 ;"
    foreach rail {VDD VSS} {
        foreach box $obstructions($rail) { puts $lef "      [rect $box]" }
    }
    puts $lef "  END\nEND xtc\n\nEND LIBRARY"
    close $lef
    puts "views: wrote $out/xtc.lef"
    exit 0
}

# Timing model of one corner and mode
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the SoC level.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef $out/xtc.spef
if {![file exists $spef]} { fail "$spef is missing, so the layout step has not run" }
puts "views: $mode model at the $corner corner from $database"
switch $corner {
    slow { set tag SS }
    typical { set tag TT }
    fast { set tag FF }
    default { fail "unknown corner $corner" }
}

# Read the corner's cells and the SRAMs
# The files are the platform's NLDM lists for the Vt types the flow uses.
# The SRAMs have a typical view only, which serves every corner.
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $database

# Constrain the mode without port drivers
set ::clock_tree_built 1
set ::xtc_timing_model 1
# XTC_FUNC_SDC names another functional SDC (the 1.1 GHz grade's).
if {$mode eq "func" && [info exists ::env(XTC_FUNC_SDC)] && $::env(XTC_FUNC_SDC) ne ""} {
    read_sdc $::env(XTC_FUNC_SDC)
} else {
    read_sdc $root/constraints/$mode.sdc
}

# Write the mode's constraints once, from the typical session
if {$corner eq "typical"} {
    write_sdc -no_timestamp $out/xtc_$mode.sdc
    puts "views: wrote $out/xtc_$mode.sdc"
}

# Write the timing model
# Its tables do not depend on the SDC's output loads.
read_spef $spef
set library xtc_${mode}_$corner
write_timing_model -library_name $library $out/$library.lib
set handle [open $out/$library.lib]
set text [read $handle]
close $handle
set note "Illkirch-XTC, mode $mode, $tag cells with the SRAMs' typical view, one RC corner, no OCV derate"
if {[regsub {comment +: "";} $text "comment : \"$note\";" text] != 1} {
    fail "$library.lib has no comment line"
}

# List the output arcs and the loads of their tables
set pin ""
set output 0
set loads {}
set pairs {}
set arcs 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set output 0
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        set output [expr {$direction eq "output"}]
    } elseif {!$output} {
        continue
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        switch $type {
            rising_edge { incr arcs }
            combinational { lappend pairs [list $related $pin]; incr arcs }
            default { fail "$library.lib has a $type arc on $pin, which is not re-timed" }
        }
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
        foreach value [split $index ,] { lappend loads [string trim $value] }
    }
}
set loads [lsort -real -unique $loads]
set pairs [lsort -unique $pairs]
if {$arcs == 0 || [llength $loads] == 0} { fail "$library.lib has no output arc" }
puts "views: re-timing $arcs output arcs at [llength $loads] loads"

# Time the outputs from registers and from an arrival at zero
# Derates and input delays are removed as in the model, and an input with
# a combinational arc arrives unclocked at zero.
set clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { fail "clock [get_property $clock name] has [llength $sources] sources" }
    dict set clocks [get_property $clock name] [get_property [lindex $sources 0] name]
}
unset_timing_derate
unset_input_delay [all_inputs]
foreach input [lsort -unique [lmap pair $pairs {lindex $pair 0}]] {
    set_input_delay 0 [get_ports $input]
}

# Measure each arc at each load
# write_timing_model drives the port net as a lumped load on the output's
# driver and puts the net's capacitance on the model pin, so its tables
# miss the net's resistance. Every output table is replaced with the
# layout's own arrival and slew at the pin for each load of its index. A
# load changed after the SPEF is timed wrongly until the SPEF is read
# again, so the SPEF is read for every load.
set times {}
foreach load $loads {
    set key [format %.5f $load]
    set_load $load [all_outputs]
    read_spef $spef
    foreach data {rise fall} {
        foreach end [find_timing_paths -${data}_to [all_outputs] -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 20] {
            if {[$end is_unconstrained]} continue
            set clock [get_property $end startpoint_clock]
            if {$clock eq "NULL"} continue
            set name [list $key [get_full_name [$end pin]] $data [dict get $clocks [get_property $clock name]]]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            if {![dict exists $times $name] || $arrival > [dict get $times $name]} { dict set times $name $arrival }
        }
        foreach port [all_outputs] {
            dict set times [list $key [get_property $port name] $data slew] [get_property $port slew_max_$data]
        }
        foreach pair $pairs {
            lassign $pair input port
            set end [lindex [find_timing_paths -from [get_ports $input] -${data}_to [get_ports $port] \
                                 -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
            if {$end eq ""} { fail "no path from $input to $port ($data) at $load fF" }
            dict set times [list $key $port $data $input] [expr {[$end data_arrival_time] * 1e12}]
        }
    }
    puts "views: timed the outputs at $load fF"
}

# Replace the output tables
# The pin's capacitance is set to zero, since the port net is in the tables
# and a timer adds the pin's capacitance to the load.
set lines {}
set replaced 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set output 0
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        set output [expr {$direction eq "output"}]
    } elseif {$output && [regexp {^(\s*)capacitance : } $line -> indent]} {
        set line "${indent}capacitance : 0.0000;"
    } elseif {$output && [regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {$output && [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
        set table [expr {$second eq "transition" ? "slew" : "delay"}]
        set data [expr {$second eq "transition" ? $first : $second}]
    } elseif {$output && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
        set index [lmap value [split $index ,] {format %.5f [string trim $value]}]
    } elseif {$output && [regexp {^(\s*)values\(} $line -> indent]} {
        set values {}
        foreach key $index {
            set name [list $key $pin $data [expr {$table eq "slew" ? "slew" : $related}]]
            if {![dict exists $times $name]} { fail "no layout timing for $pin ($data) from $related at $key fF" }
            lappend values [format %.5f [dict get $times $name]]
        }
        set line "${indent}values(\"[join $values ,]\");"
        incr replaced
    }
    lappend lines $line
}
set text [join $lines "\n"]
if {$replaced != 4 * $arcs} { fail "replaced $replaced output tables for $arcs arcs" }
puts "views: replaced $replaced output tables with the layout's timing"

# Make the supplies power pins
# The model lists VDD and VSS as plain inputs, which the SoC netlist never
# connects, so they become pg_pins on the library's voltage map.
if {![regexp {nom_voltage +: ([0-9.]+);} $text -> voltage]} { fail "$library.lib has no nominal voltage" }
set text [regsub {(nom_voltage +: [0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]
foreach rail {VDD VSS} type {primary_power primary_ground} {
    set plain "    pin\\(\"$rail\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
    set power "    pg_pin(\"$rail\") {\n      voltage_name : $rail;\n      pg_type : $type;\n    }\n"
    if {[regsub $plain $text $power text] != 1} { fail "$library.lib has no plain $rail pin" }
}
set handle [open $out/$library.lib w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $out/$library.lib"
