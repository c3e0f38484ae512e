# Routing of the ECO's changed nets around held wiring
#
# In the ECO session the detailed router rewrote the wires of all 172
# unchanged clock nets with the trunk rule, whatever their guides. Here it
# runs in a session of its own, read from the patched DEF as the sign-off
# tool's closing guide advises (section ECOs), where every unchanged net is
# made special with its routed shapes as special wires. The router then
# sees them as fixed shapes and routes only the changed nets, whose wires
# the ECO session copies back.

set started [clock seconds]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed [dict create]
set handle [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $handle] "\n"] {
    if {[string trim $name] ne ""} { dict set changed [string trim $name] 1 }
}
close $handle
puts "eco_route: [dict size $changed] nets to route"

# Collect the patches of each net from the DEF
# The wire decoder cannot give a patch's offsets to Tcl, so they are read
# from the DEF text. Each is counted against the decoder's own patches.
set patches [dict create]
set handle [open $::env(ECO_ROUTE_DEF)]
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
    if {[regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
            $line -> layer x y left bottom right top]} {
        dict lappend patches $net_name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}]]
    }
}
close $handle
puts "eco_route: [dict size $patches] nets with patches in the DEF"

# Give one path segment as a box
# A regular wire ends half its width past each end point unless the point
# gives its own extension.
proc segment_box {from to width} {
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    set half [expr {$width / 2}]
    if {$y1 == $y2} {
        if {$x1 > $x2} {
            lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2
        }
        return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
    }
    if {$y1 > $y2} {
        lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
}

# Give a path's wire width on a layer
proc path_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
    }
    return [$layer getWidth]
}

# Turn a routed net into a special one with the same shapes
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set previous {}
    set layer NULL
    set rule NULL
    set boxes 0
    set rects 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode {
            0 {
                # PATH: a new path on a layer
                set layer [$decoder getLayer]
                set rule NULL
                set previous {}
            }
            1 {
                # JUNCTION: a branch from an earlier point
                set previous [dict get $points [$decoder getJunctionValue]]
                set layer [lindex $previous 3]
                set rule NULL
                set previous [lrange $previous 0 2]
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set width [path_width $layer $rule]
                    set point [list $x $y [expr {$width / 2}]]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                    set width [path_width $layer $rule]
                    set point [list $x $y $ext]
                }
                dict set points [$decoder getJunctionId] [list {*}$point $layer]
                if {[llength $previous] && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
                    odb::dbSBox_create $swire $layer {*}[segment_box $previous $point $width] NONE
                    incr boxes
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                odb::dbSBox_create $swire $via $x $y NONE
                incr boxes
                set bottom [$via getBottomLayer]
                set layer [expr {[$bottom getName] eq [$layer getName] ? [$via getTopLayer] : $bottom}]
                set width [path_width $layer $rule]
                set previous [list $x $y [expr {$width / 2}]]
                dict set points [$decoder getJunctionId] [list {*}$previous $layer]
            }
            8 {
                incr rects
            }
            2 - 3 {
                utl::error FLW 965 "eco_route: [$net getName] has a short or virtual path"
            }
            11 {
                set rule [$decoder getRule]
            }
        }
    }
    set name [$net getName]
    set listed [expr {[dict exists $::patches $name] ? [dict get $::patches $name] : {}}]
    if {[llength $listed] != $rects} {
        utl::error FLW 966 "eco_route: $name has $rects patches in its wire and [llength $listed] in the DEF"
    }
    foreach patch $listed {
        lassign $patch layer_name left bottom right top
        odb::dbSBox_create $swire [$::tech findLayer $layer_name] $left $bottom $right $top NONE
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $boxes
}

# Hold every unchanged net
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    incr boxes [hold_net $net]
    incr held
}
puts "eco_route: $held nets held as $boxes special shapes in [expr {[clock seconds] - $started}] s"

# Route the changed nets
set vias_before [llength [$block getVias]]
read_guides $::env(ECO_ROUTE_GUIDES)
set_thread_count $::env(ECO_ROUTE_THREADS)
# Stop after 20 iterations
# A violation among held wires is one that the router cannot clear, and
# runs of ECO 1 held 2 violations from the third iteration to the 64th.
# The ECO script then frees the held wiring around it for the next attempt.
detailed_route -verbose 1 -droute_end_iter 20
set markers [detailed_route_num_drvs]
puts "eco_route: router violations $markers"

# Check the changed nets
set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { lappend unrouted $name }
}
puts "eco_route: [llength $unrouted] changed nets without wire"
puts "eco_route: block vias $vias_before before, [llength [$block getVias]] after"
write_db $::env(ECO_ROUTE_OUT)
set handle [open $::env(ECO_ROUTE_OUT).txt w]
puts $handle "markers $markers"
puts $handle "unrouted [llength $unrouted]"
close $handle
puts "eco_route: done in [expr {[clock seconds] - $started}] s"
