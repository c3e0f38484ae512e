# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file $root/build/reva/results/asap7/xtc/base/3_3_place_gp.odb
set config_file $root/flow/reva/config.mk
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
if {[info exists ::env(CHECK_CONFIG)]} { set config_file $::env(CHECK_CONFIG) }
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "floorplan: FAIL $message"
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Read the flow settings
puts "floorplan: reading $config_file"
set handle [open $config_file]
set config [read $handle]
close $handle
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp -line "^export $name = (\\S+)" $config -> value]} {
        fail "$name is not set"
    } elseif {$value ne $expected} {
        fail "$name is $value, not $expected"
    }
}
regexp -line {^export MACRO_ROWS_HALO_X = ([\d.]+)} $config -> halo

# Read the placed database
puts "floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: utilization %.1f%% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
    $utilization $cell_area $macro_area $core_area]
# UTILIZATION_RANGE gives another window, as "low high" in percent.
lassign {44.0 50.0} low high
if {[info exists ::env(UTILIZATION_RANGE)]} { lassign $::env(UTILIZATION_RANGE) low high }
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %g%% to %g%%" $utilization $low $high]
}

# Check bank rows, orientation and facing pairs
set banks {}
set stores {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict set banks $index $inst
    } else {
        lappend stores $inst
    }
}
puts "floorplan: [dict size $banks] banks, [llength $stores] stores"
if {[dict size $banks] != 16 || [llength $stores] != 2} { fail "expected 16 banks and 2 stores" }
foreach row {north south} {
    set members {}
    dict for {index inst} $banks {
        set box [$inst getBBox]
        # North banks sit up to one M4 track pitch (48 nm) below the edge
        set north_edge [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < 48}]
        set south_edge [expr {[$box yMin] == [$core yMin]}]
        if {!$north_edge && !$south_edge} { fail "bank $index is not flush with a core edge" }
        if {($row eq "north" && $north_edge) || ($row eq "south" && $south_edge)} {
            lappend members [list [$box xMin] $inst]
        }
    }
    if {[llength $members] != 8} { fail "$row row holds [llength $members] banks, not 8" ; continue }
    set members [lsort -integer -index 0 $members]
    for {set column 0} {$column < 8} {incr column 2} {
        set left [lindex $members $column 1]
        set right [lindex $members [expr {$column + 1}] 1]
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            fail "$row pair [expr {$column / 2}] is [$left getOrient] [$right getOrient], not MY R0"
        }
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$channel < 12.0 || $channel > 16.0} {
            fail [format "$row pair [expr {$column / 2}] has a channel of %.2f um" $channel]
        }
    }
}
foreach inst $stores {
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} {
        fail "store [$inst getName] is not in the middle band"
    }
    if {[$inst getOrient] ne "R0"} { fail "store [$inst getName] is [$inst getOrient], not R0" }
}

# Check the keep-outs around macros
set halo_dbu [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders rows reach into a macro keep-out" }
set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr channel_blockages }
}
puts "floorplan: $channel_blockages partial blockages in the bank channels"
if {$channel_blockages != 8} { fail "expected 8 channel blockages, found $channel_blockages" }

# Check pin sides
set north_limit [expr {[$die xMin] + 0.85 * [$die dx]}]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box ""
    foreach pin [$bterm getBPins] { set box [lindex [$pin getBoxes] 0] }
    if {$box eq ""} { fail "pin $name is not placed"; continue }
    incr pins
    set top_layer [[$box getTechLayer] getRoutingLevel]
    if {$top_layer > 7} { fail "pin $name is on [[$box getTechLayer] getName]" }
    if {[string match in_* $name]} {
        if {[$box xMin] != [$die xMin]} { fail "ingress pin $name is not on the west edge" }
    } elseif {[string match pk_* $name]} {
        if {[$box xMax] != [$die xMax]} { fail "peak pin $name is not on the east edge" }
    } else {
        if {[$box yMax] != [$die yMax]} { fail "pin $name is not on the north edge" }
        if {[$box xMax] > $north_limit} { fail "north pin $name lies beyond the west 85%" }
    }
}
puts "floorplan: $pins signal pins checked"

# Check signal wiring layers
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[[$wire getTechLayer] getRoutingLevel] > 7} { fail "net [$net getName] has a wire above M7" }
        }
    }
}

# Check scan
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
set floating_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] ne $scan_en} { fail "[$inst getName] SE is not on scan_en" }
        set si_net [[$inst findITerm SI] getNet]
        if {$si_net eq [[$inst findITerm QN] getNet]} { fail "[$inst getName] is not stitched" }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_en} {
        incr floating_gates
    }
}
puts "floorplan: $scan_flops scan flops, [llength $plain_flops] flops without scan"
if {[llength $plain_flops]} { fail "flops without scan: [lrange $plain_flops 0 4]" }
if {$floating_gates} { fail "$floating_gates clock gates have SE off scan_en" }
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
        fail "scan_out\[$chain\] is not driven by a chain"
    }
}

if {$failures} {
    puts "floorplan: $failures checks failed"
    exit 1
}
puts "floorplan: all checks passed"
