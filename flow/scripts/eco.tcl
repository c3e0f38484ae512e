# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set reroute_margin [expr {[info exists ::env(ECO_REROUTE_MARGIN)] ? $::env(ECO_REROUTE_MARGIN) : 10}]
puts "eco: $base/6_final.odb into $results"
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $base/$name]} {
        utl::error FLW 960 "eco: $base/$name is missing"
    }
}

# Read the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Constrain the built tree
# The SPEF is read ahead of the SDC, as sign-off reads it, because the port
# budgets refer to the clock pin nearest the mean clock arrival, which the
# SDC picks as it is read. The SDC's loads then need the SPEF read again.
# The flow's written SDC is not read, since it would give each port a
# second budget from another pin.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
source $::env(XTC_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}

# Free or hold the test inputs
# Setup and hold are measured and repaired in mode func, with scan_mode
# and scan_en held at 0 as sign-off holds them. Freed, they join the two
# modes' paths into ones that no mode has, and a first release run
# repaired 147 hold endpoints that sign-off did not see. Slew, load and
# fanout are measured and repaired with both freed, since sign-off holds
# every net to those limits, constant or not.
proc free_test_inputs {} {
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
}

proc hold_test_inputs {} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Count fanout violations
# OpenSTA's own counter crashes when no fanout limit is set, so the
# violators of the report are counted instead.
proc fanout_violations {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    return [regexp -all {VIOLATED} $text]
}

# Measure timing and electrical state
proc measure {} {
    set figures [dict create]
    foreach corner $::env(CORNERS) {
        dict set figures "$corner setup" [sta::worst_slack -max -scene $corner]
        dict set figures "$corner hold" [sta::worst_slack -min -scene $corner]
    }
    free_test_inputs
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [fanout_violations]
    hold_test_inputs
    return $figures
}

# Count router markers kept in the database
# The router keeps a category for each of its passes ("DRC - iter 5") and
# one for its final result ("DRC"). Only the final one counts. Without it,
# every category is counted.
proc router_markers {block} {
    set final [$block findMarkerCategory DRC]
    if {$final ne "NULL"} {
        return [$final getMarkerCount]
    }
    puts "eco: no final router category, counting every category"
    set count 0
    foreach category [$block getMarkerCategories] {
        incr count [$category getMarkerCount]
    }
    return $count
}

# Record cells, connections and wires
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Tell whether two masters share a footprint: the same size and the same
# pin shapes, as the Vt flavours of one cell do. A cell swapped between
# them needs no legalization.
proc same_footprint {old_name new_name} {
    set db [ord::get_db]
    set old [$db findMaster $old_name]
    set new [$db findMaster $new_name]
    if {$old eq "NULL" || $new eq "NULL"} { return 0 }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
    foreach master [list $old $new] key {old new} {
        set shapes($key) {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes($key) [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [expr {[lsort $shapes(old)] eq [lsort $shapes(new)]}]
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            lappend data [$wire getData $index]
        }
        dict set wires [$net getName] $data
    }
    return $wires
}

# Report before
set before [measure]
set markers_before [router_markers $block]

# Take the repairs from the driver
# The driver times the base at every corner and mode in sessions of their
# own, as sign-off does, and names the repairs that those sessions need.
# This session has the flow's two corners and mode func alone.
set repairs [split $::env(ECO_REPAIRS) ,]
set repair_slew [expr {"slew" in $repairs}]
set repair_setup [expr {"setup" in $repairs}]
set repair_hold [expr {"hold" in $repairs}]
puts "eco: repairs named by the driver: [join $repairs {, }]"
puts [format "eco: before, router markers %d, slew %d, capacitance %d, fanout %d violations" \
    $markers_before [dict get $before slew] [dict get $before capacitance] [dict get $before fanout]]
free_test_inputs
report_check_types -max_slew -max_capacitance -violators -digits 3
hold_test_inputs

set wires_before [net_wires $block]
set changed_nets {}
set added {}
set resized {}
set swapped {}
set removed {}
set edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : ""}]
set repair [expr {$edit ne "" || $repair_slew || $repair_setup || $repair_hold}]
if {$repair} {
    # Take out the fillers
    # A functional edit takes out only the fill where its new cells go.
    if {$edit eq ""} {
        remove_fillers
    }
    set places_before [cell_places $block]
    set pins_before [net_pins $block]
    global_route -start_incremental

    # Make the functional change
    if {$edit ne ""} {
        puts "eco: functional change from $edit"
        source $edit
    }

    # Repair slew, capacitance and fanout
    if {$repair_slew} {
        free_test_inputs
        repair_design_helper
        hold_test_inputs
    }

    # Repair setup and hold
    # The hold buffers (HB*xp67) are freed here alone, as after the tree,
    # since the platform's *xp* pattern bars them. Each repair runs only
    # when a corner misses, and then repairs to the flow's margins.
    unset_dont_use [get_lib_cells */HB*xp67*]
    # ECO_SETUP_MARGIN, where given, is the setup margin of this repair
    # (the 1.1 GHz grade's): the repair sees the changed nets' parasitics
    # only as estimated, and run reva_1100_1 left -0.5 ps where it saw none.
    if {$repair_setup} {
        if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
            set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
        }
        # With ECO_VT_SWAP = 1 (the grade's) setup is repaired by Vt swaps
        # alone, which keep each cell's footprint and pins, so that only the
        # swapped cells' own nets are routed again (run reva_1100_2).
        if {[info exists ::env(ECO_VT_SWAP)] && $::env(ECO_VT_SWAP) eq "1"} {
            set ::env(SETUP_MOVE_SEQUENCE) vt_swap
            set ::env(MATCH_CELL_FOOTPRINT) 1
            puts "eco: setup repaired by Vt swaps alone"
        }
        repair_timing_helper -setup
    }
    # Repair hold to 5 ps only
    # The flow's 20 ps margin would buffer every endpoint under it, and a
    # first release run added 138 cells for one endpoint at -0.6 ps.
    if {$repair_hold} {
        set ::env(HOLD_SLACK_MARGIN) 5
        repair_timing_helper -hold
    }
    set_dont_use [get_lib_cells */HB*xp67*]

    # Legalize the new and resized cells alone
    # Every other cell is locked, so that detailed placement moves nothing
    # that the repair left in place.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} continue
        if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Find the changed cells
    set places_after [cell_places $block]
    set moved_cells {}
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            lappend added $name
            lappend moved_cells $name
            continue
        }
        set old [dict get $places_before $name]
        if {[lindex $old 0] ne [lindex $place 0] && [lrange $old 1 3] eq [lrange $place 1 3]
            && [same_footprint [lindex $old 0] [lindex $place 0]]} {
            lappend swapped $name
        } elseif {[lindex $old 0] ne [lindex $place 0]} {
            lappend resized $name
            lappend moved_cells $name
        } elseif {[lrange $old 1 3] ne [lrange $place 1 3]} {
            lappend moved_cells $name
        }
    }
    dict for {name place} $places_before {
        if {![dict exists $places_after $name]} { lappend removed $name }
    }

    # Find the nets whose pins changed or moved
    set changed [dict create]
    set pins_after [net_pins $block]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    # A swapped cell keeps its place and pin shapes, but its nets are
    # routed again: after the swap the database holds their wires without
    # the connections to its pins, and extraction read seven such nets as
    # open (run reva_1100_2).
    foreach name [concat $moved_cells $swapped] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }
    set changed_nets [dict keys $changed]
}
puts [format "eco: %d cells added, %d resized, %d swapped in place, %d removed, %d nets changed" \
    [llength $added] [llength $resized] [llength $swapped] [llength $removed] [llength $changed_nets]]
foreach name $swapped {
    puts "eco: swapped [lindex [dict get $places_before $name] 0] to [[[$block findInst $name] getMaster] getName] at $name"
}
foreach name [lrange $changed_nets 0 49] {
    puts "eco: changed net $name"
}

# Free the nets of pins that lost their access points
# The router can stop with DRT-1231 on a pin next to the new cells, on a
# net that was not changed. The driver then names the pin, and the net's
# wire is taken off too, while it keeps the flow's guides.
set access_nets {}
if {[llength $changed_nets] && [info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set handle [open $::env(ECO_ACCESS_PINS)]
    foreach pin_name [split [read $handle] "\n"] {
        set pin_name [string trim $pin_name]
        if {$pin_name eq ""} continue
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 964 "eco: no cell for the pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {![dict exists $changed [$net getName]] && [lsearch -exact $access_nets [$net getName]] < 0} {
            lappend access_nets [$net getName]
            puts "eco: net [$net getName] freed for $pin_name"
        }
    }
    close $handle
}

# Free the nets of an earlier attempt's faults
if {[llength $changed_nets] && [info exists ::env(ECO_FREE_NETS)] && [file exists $::env(ECO_FREE_NETS)]} {
    set handle [open $::env(ECO_FREE_NETS)]
    foreach name [split [read $handle] "\n"] {
        set name [string trim $name]
        if {$name eq "" || [string match "#*" $name] || [dict exists $changed $name] || $name in $access_nets} continue
        if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 970 "eco: no net $name to free"
        }
        lappend access_nets $name
        puts "eco: net $name freed after a fault"
    }
    close $handle
}

set rerouted {}
set markers_after $markers_before
if {[llength $changed_nets]} {
    # Take off the changed nets' wires
    foreach name [concat $changed_nets $access_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/6_0_eco_congestion.rpt
    foreach name $access_nets {
        dict set changed $name 1
    }

    # Leave nets with one pin unrouted
    # A functional edit can leave an output with no load (the queue head's
    # fields in ECO 1). Given to the router with its old guides, such a net
    # got wires that shorted with the new net at its old load's pin.
    set dangling {}
    dict for {name flag} $changed {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            $net clearGuides
            lappend dangling $name
        }
    }
    foreach name $dangling {
        dict unset changed $name
    }
    if {[llength $dangling]} {
        puts "eco: [llength $dangling] changed nets keep one pin and are left unrouted"
    }

    # Keep guides on the changed nets alone
    # The routed database still holds the flow's guides for every net, and
    # the detailed router reroutes each net that has guides. Left in place,
    # they made the router route the whole design again.
    set guided 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[dict exists $changed [$net getName]]} {
            if {[llength [$net getGuides]]} { incr guided }
        } else {
            $net clearGuides
        }
    }
    puts "eco: $guided of [dict size $changed] nets to route have guides"

    # Route the changed nets around held wiring
    # The router runs in a session of its own on the patched DEF, where
    # every unchanged net is special and so fixed (eco_route.tcl). Run in
    # this session, the router rewrote the wires of about 170 unchanged
    # clock nets (runs/reva_eco_2.rst), and one attempt left nets open.
    set objects $::env(OBJECTS_DIR)
    set route_nets $objects/6_0_eco_nets.txt
    set handle [open $route_nets w]
    puts $handle [join [dict keys $changed] "\n"]
    close $handle
    write_guides $objects/6_0_eco.guide
    write_def $objects/6_0_eco_patched.def
    set route_out $objects/6_0_eco_routed.odb
    file delete -force $route_out $route_out.txt
    set ::env(ECO_ROUTE_DEF) $objects/6_0_eco_patched.def
    set ::env(ECO_ROUTE_GUIDES) $objects/6_0_eco.guide
    set ::env(ECO_ROUTE_NETS) $route_nets
    set ::env(ECO_ROUTE_OUT) $route_out
    set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
    set route_log $::env(LOG_DIR)/6_0_eco_route.log
    puts "eco: routing [dict size $changed] nets around held wiring, log in $route_log"
    if {[catch {exec openroad -no_init -exit -threads $::env(NUM_CORES) \
            [file dirname [info script]]/eco_route.tcl >$route_log 2>@1} message]} {
        puts "eco: the routing session ended with: [string range $message 0 200]"
    }
    if {![file exists $route_out.txt]} {
        utl::error FLW 967 "eco: the routing session wrote no result, see $route_log"
    }
    set handle [open $route_out.txt]
    set route_result [dict create {*}[read $handle]]
    close $handle
    set markers_after [dict get $route_result markers]

    # Copy the routed wires back
    # The copy keeps via numbers, so both blocks must list the same vias.
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $route_out
    set scratch_block [[$scratch getChip] getBlock]
    set main_vias [lmap via [$block getVias] { $via getName }]
    set scratch_vias [lmap via [$scratch_block getVias] { $via getName }]
    if {$main_vias ne $scratch_vias} {
        utl::error FLW 968 "eco: the routing session added vias, [llength $main_vias] against [llength $scratch_vias]"
    }
    foreach name [dict keys $changed] {
        set source [[$scratch_block findNet $name] getWire]
        if {$source eq "NULL"} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        [odb::dbWire_create $net] append $source
    }
    odb::dbDatabase_destroy $scratch

    # Check the changed nets against their held neighbours
    # The router checked the changed nets against special wiring, which it
    # holds to fewer rules (run reva_eco_2 left one corner-spacing fault to
    # sign-off). The spliced design is checked again over the changed nets'
    # guides with every net ordinary. A held net in a fault with a changed
    # one is named, and the driver frees it in the next attempt.
    set box {}
    set handle [open $objects/6_0_eco.guide]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) \S+$} $line -> x1 y1 x2 y2]} continue
        if {![llength $box]} {
            set box [list $x1 $y1 $x2 $y2]
        } else {
            lassign $box left bottom right top
            set box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
                [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
        }
    }
    close $handle
    set check_odb $objects/6_0_eco_spliced.odb
    write_db $check_odb
    file delete -force $reports/6_0_eco_check.rpt
    set check_log $::env(LOG_DIR)/6_0_eco_check.log
    if {[catch {exec env ECO_CHECK_ODB=$check_odb ECO_CHECK_BOX=$box ECO_CHECK_REPORT=$reports/6_0_eco_check.rpt \
            openroad -no_init -exit -threads $::env(NUM_CORES) [file dirname [info script]]/eco_check.tcl \
            >$check_log 2>@1} message] || ![file exists $reports/6_0_eco_check.rpt]} {
        utl::error FLW 971 "eco: the rule check of the spliced design failed, see $check_log"
    }
    file delete -force $check_odb
    set freed {}
    set faults 0
    set inner {}
    set handle [open $reports/6_0_eco_check.rpt]
    set kind ""
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} continue
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            # Split by hand, since a list read would drop the escapes of bus names
            set names {}
            foreach word [split [string trim $sources] " "] {
                if {[string match net:* $word]} { lappend names [string range $word 4 end] }
            }
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
        set touched [lmap name $names { if {![dict exists $changed $name]} continue; set name }]
        if {![llength $touched]} continue
        incr faults
        puts "eco: fault $kind between [join $names { and }]"
        set held 0
        foreach name $names {
            if {![dict exists $changed $name]} {
                set held 1
                if {$name ni $freed} {
                    lappend freed $name
                    puts "eco: held net $name breaks a rule next to a changed net"
                }
            }
        }
        if {!$held} {
            set dbu [$block getDefUnits]
            lappend inner [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
    close $handle
    puts "eco: $faults faults on changed nets in the check over $box"

    # Free the held wiring around faults between changed nets
    # A fault between two changed nets is one that the router could not
    # clear among the held wires. Held nets with a wire within 0.5 um of it
    # are named from the patched DEF, and the driver frees them too.
    if {[llength $inner]} {
        set margin [expr {[$block getDefUnits] / 2}]
        set handle [open $objects/6_0_eco_patched.def]
        set in_nets 0
        set net_name ""
        while {[gets $handle line] >= 0} {
            if {!$in_nets} {
                if {[regexp {^NETS } $line]} { set in_nets 1 }
                continue
            }
            if {[regexp {^END NETS} $line]} break
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set net_name $name
            }
            if {$net_name eq "" || [dict exists $changed $net_name] || $net_name in $freed} continue
            set last {}
            foreach {-> x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $line] {
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                if {![llength $last]} { set last [list $x $y] }
                lassign $last lx ly
                foreach fault $inner {
                    lassign $fault fx1 fy1 fx2 fy2
                    if {min($lx, $x) <= $fx2 + $margin && max($lx, $x) >= $fx1 - $margin &&
                        min($ly, $y) <= $fy2 + $margin && max($ly, $y) >= $fy1 - $margin} {
                        lappend freed $net_name
                        puts "eco: held net $net_name runs by a fault between changed nets"
                        break
                    }
                }
                if {$net_name in $freed} break
                set last [list $x $y]
            }
        }
        close $handle
    }
    set markers_after [expr {$markers_after + $faults}]
    if {[llength $freed]} {
        utl::error FLW 969 "eco: [llength $freed] held nets break rules next to changed nets"
    }

    # Find the rerouted nets
    set wires_after [net_wires $block]
    dict for {name data} $wires_after {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} {
            lappend rerouted $name
        }
    }
    foreach name $rerouted {
        if {![dict exists $changed $name] && $name ni $dangling} { puts "eco: rerouted unchanged net $name" }
    }
    if {![design_is_routed]} {
        utl::error FLW 961 "eco: the design has unrouted nets after detailed routing"
    }
}

# Fill and connect the supplies
if {$repair} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
global_connect

# Write the results
orfs_write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc

# Extract and report after
if {[llength $changed_nets]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
    }
}
set after [measure]
free_test_inputs
report_check_types -max_slew -max_capacitance -violators -digits 3
hold_test_inputs

# Summarize
set rows {}
foreach corner $::env(CORNERS) {
    lappend rows [list "$corner setup WNS (ps)" [format %.1f [dict get $before "$corner setup"]] \
        [format %.1f [dict get $after "$corner setup"]]]
    lappend rows [list "$corner hold WNS (ps)" [format %.1f [dict get $before "$corner hold"]] \
        [format %.1f [dict get $after "$corner hold"]]]
}
foreach item {slew capacitance fanout} {
    lappend rows [list "max $item violations" [dict get $before $item] [dict get $after $item]]
}
lappend rows [list "router violations" $markers_before $markers_after]
puts "eco: [format {%-28s %10s %10s} item before after]"
foreach row $rows {
    puts "eco: [format {%-28s %10s %10s} {*}$row]"
}
set limit [expr {[llength $changed_nets] + [llength $access_nets] + $reroute_margin}]
puts [format "eco: %d cells added, %d resized, %d swapped in place, %d removed" [llength $added] [llength $resized] \
    [llength $swapped] [llength $removed]]
puts [format "eco: %d nets changed, %d freed for pin access or rule faults, %d rerouted, at most %d allowed" \
    [llength $changed_nets] [llength $access_nets] [llength $rerouted] $limit]
if {![llength $changed_nets]} {
    puts "eco: no net changed, the wiring is the base one"
}

# Fail on a bad route
if {$markers_after > 0} {
    utl::error FLW 962 "eco: $markers_after router violations remain"
}
if {[llength $rerouted] > $limit} {
    utl::error FLW 963 "eco: [llength $rerouted] nets rerouted for [llength $changed_nets] changed"
}
puts "eco: done"
