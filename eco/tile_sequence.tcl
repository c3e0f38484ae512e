# ECO 1: tile sequence number and restart flag
# Sourced by the post-route ECO script (flow/scripts/eco.tcl) on revision
# B's signed-off routed database, after the incremental global route has
# started. It adds the cells and nets, places the new cells in place of
# fill, and leaves legalizing, routing and refill to the ECO script.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_dbu [$eco_block getDefUnits]
set eco_added {}

# Find cells and nets by query
# Instance names keep their bus escapes in the database, so they are
# matched with the escapes taken off.
proc eco_insts {pattern} {
    set found {}
    foreach inst [$::eco_block getInsts] {
        if {[regexp $pattern [string map {"\\" ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc eco_one_flop {pattern} {
    set found {}
    foreach inst [eco_insts $pattern] {
        if {[$inst findITerm CLK] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 980 "eco1: [llength $found] flip-flops match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 981 "eco1: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_mean {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco_distance {point inst} {
    lassign $point x y
    lassign [eco_center $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Nets of a buffer tree, each with its polarity against the root
# Inverters flip the polarity. Nets that reach a port are left out, so
# that no port's own buffering changes.
proc eco_tree_nets {root} {
    set result {}
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![llength [$net getBTerms]]} {
            lappend result [list $net $inverted]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
    }
    return $result
}

# Nearest net of a tree with the wanted polarity
# The distance is taken to the net's nearest cell pin.
proc eco_nearest_tree_net {tree inverted point} {
    set best "NULL"
    set best_distance 0
    foreach item $tree {
        lassign $item net polarity
        if {$polarity != $inverted} continue
        foreach iterm [$net getITerms] {
            set distance [eco_distance $point [$iterm getInst]]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 982 "eco1: no tree net of polarity $inverted"
    }
    return $best
}

# Add a cell and connect its pins
# pins is a list of pin and net pairs. A net given by name is created.
proc eco_cell {name master_name pins} {
    set master [$::eco_db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 983 "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 984 "eco1: cannot create $name"
    }
    foreach {pin net} $pins {
        if {![string match *_p_odb__dbNet $net]} {
            set existing [$::eco_block findNet $net]
            set net [expr {$existing eq "NULL" ? [odb::dbNet_create $::eco_block $net] : $existing}]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_added $inst
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
    }
    return $net
}

# Index the rows and what stands in them
# Fill and decap cells (FILLER_*) count as free space. Every other cell,
# macros included, blocks the sites that it covers.
set eco_fill_masters [lmap name $::env(FILL_CELLS) { string trim $name }]
set eco_rows {}
foreach row [$eco_block getRows] {
    set box [$row getBBox]
    lappend eco_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set eco_rows [lsort -integer -index 0 $eco_rows]
set eco_row_height [[[lindex [$eco_block getRows] 0] getSite] getHeight]
set eco_blocked [dict create]
set eco_fill [dict create]
foreach inst [$eco_block getInsts] {
    set box [$inst getBBox]
    set fill [expr {[[$inst getMaster] getName] in $eco_fill_masters}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $eco_row_height} {
        if {$fill} {
            dict lappend eco_fill $y [list [$box xMin] [$box xMax] $inst]
        } else {
            dict lappend eco_blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}
puts "eco1: [llength $eco_rows] rows indexed"

# Place a new cell in the nearest free span
# A span is free when only fill stands in it. The fill under each cell is
# taken out once its place is final, and the gaps that are left are filled
# again at the end.
# Each new cell keeps three sites of fill or space on either side, so that
# the new cells do not crowd each other's pins. Packed side by side, a
# first run left the router with stubborn violations.
set eco_pad_sites 3
# Take out the fill under a placed cell
proc eco_clear_fill {inst} {
    set box [$inst getBBox]
    set row_y [$box yMin]
    set kept {}
    foreach item [expr {[dict exists $::eco_fill $row_y] ? [dict get $::eco_fill $row_y] : {}}] {
        lassign $item fill_left fill_right fill
        if {$fill_right > [$box xMin] && $fill_left < [$box xMax]} {
            lappend ::eco_removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $item
        }
    }
    dict set ::eco_fill $row_y $kept
}

proc eco_place {inst point} {
    lassign $point x y
    set pad [expr {$::eco_pad_sites * [[[lindex [$::eco_block getRows] 0] getSite] getWidth]}]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set best {}
    foreach row $::eco_rows {
        lassign $row row_y row_left row_right orient site
        set dy [expr {abs($row_y + $::eco_row_height / 2 - $y)}]
        if {$dy > 20 * $::eco_row_height} continue
        set taken [lsort -integer -index 0 [expr {[dict exists $::eco_blocked $row_y] ? [dict get $::eco_blocked $row_y] : {}}]]
        set left $row_left
        foreach span [concat $taken [list [list $row_right $row_right]]] {
            lassign $span span_left span_right
            set right [expr {min($span_left, $row_right)}]
            if {$right - $left >= $width} {
                set first [expr {$row_left + (($left - $row_left + $site - 1) / $site) * $site}]
                set last [expr {$row_left + (($right - $width - $row_left) / $site) * $site}]
                if {$first <= $last} {
                    set want [expr {$x - $width / 2}]
                    set spot [expr {min(max($want, $first), $last)}]
                    set spot [expr {$row_left + (($spot - $row_left) / $site) * $site}]
                    if {$spot < $first} { incr spot $site }
                    set cost [expr {abs($spot + $width / 2 - $x) + $dy}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $spot $row_y $orient]
                    }
                }
            }
            set left [expr {max($left, $span_right)}]
        }
    }
    if {![llength $best]} {
        utl::error FLW 985 "eco1: no free span for [$inst getName]"
    }
    lassign $best cost spot row_y orient
    set padded_right [expr {$spot + $width}]
    set spot [expr {$spot + $pad}]
    set right [expr {$spot + [[$inst getMaster] getWidth]}]

    dict lappend ::eco_blocked $row_y [list [expr {$spot - $pad}] $padded_right]

    $inst setOrient $orient
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
}
set eco_removed_fill {}
set eco_released_nets {}

# Ingress registers
# The tile start is formed from the registered beat (beat_valid, beat_pixel
# and beat_word), whose flip-flops give inverted outputs (QN).
set beat_valid [eco_one_flop {^u_ingress\.beat_valid\$}]
set beat_bits {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend beat_bits [eco_one_flop "^u_ingress\\.beat_pixel\\\[$bit\\\]\\\$"]
}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend beat_bits [eco_one_flop "^u_ingress\\.beat_word\\\[$bit\\\]\\\$"]
}
foreach inst [concat [list $beat_valid] $beat_bits] {
    if {[$inst findITerm QN] eq "NULL"} {
        utl::error FLW 986 "eco1: [$inst getName] has no QN output"
    }
}
set beat_zero [lmap inst $beat_bits { eco_pin_net $inst QN }]
set beat_valid_n [eco_pin_net $beat_valid QN]
set west [eco_mean [concat [list $beat_valid] $beat_bits]]
puts "eco1: beat registers around ([expr {[lindex $west 0] / double($eco_dbu)}], [expr {[lindex $west 1] / double($eco_dbu)}]) um"

# Peak output drivers
# Each of pk_data[31:23] and pk_data[55] is driven through a buffer and an
# inverter from the QN of the head entry of the peak queue. The inverter
# is given the new flip-flop's QN instead, so the polarity is kept.
set output_bits [list 23 24 25 26 27 28 29 30 31 55]
set output_inverters [dict create]
foreach bit $output_bits {
    set port [$eco_block findBTerm "pk_data\[$bit\]"]
    if {$port eq "NULL"} {
        utl::error FLW 987 "eco1: no port pk_data\[$bit\]"
    }
    set driver [eco_driver [$port getNet]]
    set inst [$driver getInst]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set driver [eco_driver [eco_pin_net $inst A]]
        set inst [$driver getInst]
    }
    if {![regexp {^INV} [[$inst getMaster] getName]]} {
        utl::error FLW 988 "eco1: pk_data\[$bit\] is driven by [$inst getName], not through an inverter"
    }
    set source [eco_driver [eco_pin_net $inst A]]
    set source_name [string map {"\\" ""} [[$source getInst] getName]]
    if {![regexp "^u_peak_out\\.queue\\\[$bit\\\]\\\$" $source_name] || [[$source getMTerm] getName] ne "QN"} {
        utl::error FLW 989 "eco1: pk_data\[$bit\] comes from $source_name, not from the queue head's QN"
    }
    dict set output_inverters $bit $inst
}
set east [eco_mean [dict values $output_inverters]]

# Keep the east cells off the edge
# The output buffers and the pin wiring crowd the last few um before the
# east edge, so the east cells are centred 6 um west of the inverters.
set east [list [expr {[lindex $east 0] - 6 * $eco_dbu}] [lindex $east 1]]
puts "eco1: east cells around ([expr {[lindex $east 0] / double($eco_dbu)}], [expr {[lindex $east 1] / double($eco_dbu)}]) um"

# Trees of the synchronized core reset and of pk_ready
# The reset synchronizer's output passes one gate (the scan-mode bypass)
# before its tree. That gate's output is high in reset.
set reset_stage [eco_one_flop {^u_core_reset_sync\.stage2\$}]
set reset_loads {}
foreach iterm [[eco_pin_net $reset_stage QN] getITerms] {
    if {[$iterm isInputSignal]} { lappend reset_loads $iterm }
}
if {[llength $reset_loads] != 1} {
    utl::error FLW 990 "eco1: the reset synchronizer drives [llength $reset_loads] pins, one expected"
}
set reset_root [eco_pin_net [[lindex $reset_loads 0] getInst] Y]
set reset_tree [eco_tree_nets $reset_root]
set ready_port [$eco_block findBTerm pk_ready]
set ready_tree [eco_tree_nets [$ready_port getNet]]
puts "eco1: reset tree of [llength $reset_tree] nets from [$reset_root getName], pk_ready tree of [llength $ready_tree] nets"


# Free-running clock nets
# Registers without an enable keep the ungated clock, because synthesis
# gates only registers with one (their names carry DFFE).
proc eco_free_clock_nets {pattern} {
    set nets [dict create]
    foreach inst [eco_insts $pattern] {
        set name [string map {"\\" ""} [$inst getName]]
        if {[string match {*DFFE*} $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend nets [$net getName] $inst
    }
    return $nets
}

# Clock net for a new flip-flop
# The nearest free-running leaf net is taken, with at most four new
# flip-flops a net, so that no leaf gains much load.
set eco_clock_loads [dict create]
proc eco_clock_net {candidates point} {
    set best ""
    set best_distance 0
    dict for {name insts} $candidates {
        if {[dict exists $::eco_clock_loads $name] && [dict get $::eco_clock_loads $name] >= 4} continue
        foreach inst $insts {
            set distance [eco_distance $point $inst]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 992 "eco1: no free-running clock net with room for another flip-flop"
    }
    dict incr ::eco_clock_loads $best
    return [$::eco_block findNet $best]
}

# Scan insertion point
# The new flip-flops go ahead of the nearest scan flip-flop of the same
# unit, whose chain grows by that many. That flip-flop's scan input is
# moved to the last new one.
proc eco_scan_successor {pattern point} {
    set best "NULL"
    set best_distance 0
    foreach inst [eco_insts $pattern] {
        if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
        set distance [eco_distance $point $inst]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 991 "eco1: no scan flip-flop matches $pattern"
    }
    return $best
}

# Flip-flops in a chain ahead of a successor
# flops is a list of name, D net and clock net triples, in chain order.
proc eco_scan_flops {flops successor} {
    set scan_in [[$successor findITerm SI] getNet]
    set scan_enable [eco_pin_net $successor SE]
    lappend ::eco_released_nets [$scan_in getName]
    [$successor findITerm SI] disconnect
    set made {}
    foreach flop $flops {
        lassign $flop name data clock output
        set inst [eco_cell $name SDFHx1_ASAP7_75t_L [list D $data CLK $clock SE $scan_enable SI $scan_in QN $output]]
        puts "eco1: $name on clock net [$clock getName], scan input [$scan_in getName]"
        set scan_in [eco_pin_net $inst QN]
        lappend made $inst
    }
    [$successor findITerm SI] connect $scan_in
    puts "eco1: [llength $flops] flip-flops join the chain ahead of [$successor getName]"
    return $made
}

# West: tile start
# beat_valid && beat_pixel == 0 && beat_word == 0, in reset low, where
# each QN of a beat bit is high for a zero.
set reset_west [eco_nearest_tree_net $reset_tree 1 $west]
puts "eco1: west reset from [$reset_west getName]"
eco_cell eco1_start_zero0 AND4x1_ASAP7_75t_R \
    [list A [lindex $beat_zero 0] B [lindex $beat_zero 1] C [lindex $beat_zero 2] D [lindex $beat_zero 3] Y eco1_start_zero0_y]
eco_cell eco1_start_zero1 AND4x1_ASAP7_75t_R \
    [list A [lindex $beat_zero 4] B [lindex $beat_zero 5] C [lindex $beat_zero 6] D [lindex $beat_zero 7] Y eco1_start_zero1_y]
eco_cell eco1_start_zero2 AND4x1_ASAP7_75t_R \
    [list A [lindex $beat_zero 8] B [lindex $beat_zero 9] C [lindex $beat_zero 10] D [lindex $beat_zero 11] Y eco1_start_zero2_y]
eco_cell eco1_start_nonzero NAND3x1_ASAP7_75t_R \
    [list A eco1_start_zero0_y B eco1_start_zero1_y C eco1_start_zero2_y Y eco1_start_nonzero_y]
eco_cell eco1_start_beat NOR2x1_ASAP7_75t_R [list A eco1_start_nonzero_y B $beat_valid_n Y eco1_start_beat_y]
eco_cell eco1_start_reset AND2x2_ASAP7_75t_R [list A eco1_start_beat_y B $reset_west Y eco1_start_d]
set west_clocks [eco_free_clock_nets {^u_ingress\.}]
set west_successor [eco_scan_successor {^u_ingress\.} $west]
set west_flops [eco_scan_flops [list [list {u_ingress.tile_start$_SDFF_PN0_} [eco_net eco1_start_d] \
    [eco_clock_net $west_clocks $west] [eco_net eco1_tile_start_n]]] $west_successor]

# Carry the tile start east
# Two repeaters at a third and two thirds of the way keep the crossing's
# transition short. The bit stays inverted (tile start low).
set crossing [eco_net eco1_tile_start_n]
lassign $west west_x west_y
lassign $east east_x east_y
set repeater_points {}
foreach step {1 2} {
    set x [expr {$west_x + ($east_x - $west_x) * $step / 3}]
    set y [expr {$west_y + ($east_y - $west_y) * $step / 3}]
    set out [eco_net eco1_tile_start_n$step]
    eco_cell eco1_repeater$step BUFx4f_ASAP7_75t_R [list A $crossing Y $out]
    lappend repeater_points [list $x $y]
    set crossing $out
}

# East: tile sequence count
# The count's flip-flops keep the bus escapes of the names that synthesis
# gives registers (tile_sequence\[0\]), as the design's other registers do.
# Without them the SPEF writer and the timer read the index as a bus bit,
# and the flip-flops' parasitics were not annotated.
# k is the inverted carry into each bit. The count's QN outputs feed the
# inverters ahead of the output buffers of pk_data[31:23].
set reset_east [eco_nearest_tree_net $reset_tree 1 $east]
puts "eco1: east reset from [$reset_east getName]"
set east_clocks [eco_free_clock_nets {^u_peak_out\.}]
set carry_n $crossing
set count_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
    set count_n [eco_net eco1_sequence_n$bit]
    eco_cell eco1_sequence_sum$bit XOR2x1_ASAP7_75t_R [list A $count_n B $carry_n Y eco1_sequence_sum${bit}_y]
    eco_cell eco1_sequence_reset$bit AND2x2_ASAP7_75t_R [list A eco1_sequence_sum${bit}_y B $reset_east Y eco1_sequence_d$bit]
    if {$bit < 8} {
        eco_cell eco1_sequence_carry$bit OR2x2_ASAP7_75t_R [list A $carry_n B $count_n Y eco1_sequence_carry${bit}_y]
        set carry_n [eco_net eco1_sequence_carry${bit}_y]
    }
    lappend count_flops [list "u_peak_out.tile_sequence\\\[$bit\\\]\$_SDFFE_PN0P_" [eco_net eco1_sequence_d$bit] \
        [eco_clock_net $east_clocks $east] $count_n]
}

# East: restart flag
# tile_done is a head beat with last set (queue bit 63) accepted by
# pk_ready. The flag is set in reset and cleared by tile_done.
set head_valid [eco_one_flop {^u_peak_out\.head_valid\$}]
set head_last [eco_one_flop {^u_peak_out\.queue\[63\]\$}]
set ready_east [eco_nearest_tree_net $ready_tree 0 $east]
puts "eco1: pk_ready from [$ready_east getName]"
eco_cell eco1_restart_ready INVx1_ASAP7_75t_R [list A $ready_east Y eco1_restart_ready_n]
eco_cell eco1_restart_done NOR3x1_ASAP7_75t_R [list A [eco_pin_net $head_valid QN] B [eco_pin_net $head_last QN] \
    C eco1_restart_ready_n Y eco1_tile_done]
eco_cell eco1_restart_next OAI21x1_ASAP7_75t_R [list A1 eco1_restart_n A2 eco1_tile_done B $reset_east Y eco1_restart_d]
lappend count_flops [list {u_peak_out.restart$_SDFFE_PN1P_} [eco_net eco1_restart_d] \
    [eco_clock_net $east_clocks $east] [eco_net eco1_restart_n]]

set east_successor [eco_scan_successor {^u_peak_out\.} $east]
set east_flops [eco_scan_flops $count_flops $east_successor]

# Drive the output fields
foreach bit $output_bits flop $east_flops {
    set inverter [dict get $output_inverters $bit]
    lappend eco_released_nets [[[$inverter findITerm A] getNet] getName]
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect [eco_pin_net $flop QN]
    puts "eco1: pk_data\[$bit\] now from [$flop getName]"
}

# Place the new cells
# West cells go beside the beat registers, repeaters on the way, and east
# cells beside the output inverters, nearest first.
foreach inst $eco_added {
    set name [$inst getName]
    if {[regexp {^eco1_repeater(\d)$} $name -> step]} {
        eco_place $inst [lindex $repeater_points [expr {$step - 1}]]
    } elseif {[string match eco1_start_* $name] || [string match u_ingress.* $name]} {
        eco_place $inst $west
    } else {
        eco_place $inst $east
    }
}

# Move new cells off held wiring
# A new cell under a held wire shorts with it, since the flip-flops have
# M2 shapes and every pin needs a via from M2, and the router cannot move a
# held wire. A first run placed by fill alone and left the router with 5
# violations and the splice check with 21 faults. The router's own check
# is run over each group of new cells, and a cell in a fault with a net
# that keeps its wiring takes another span, until no such fault is left.
# After the first round only the groups of moved cells are checked again.
# Nets that the ECO reroutes anyway are left out of the judgement.
set rerouted_here [dict create]
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set rerouted_here [[$iterm getNet] getName] 1 }
    }
}
foreach name $eco_released_nets {
    dict set rerouted_here $name 1
}

proc eco_group {inst} {
    set name [$inst getName]
    if {[regexp {^eco1_repeater} $name]} { return $name }
    if {[string match eco1_start_* $name] || [string match u_ingress.* $name]} { return west }
    return east
}

proc eco_group_boxes {wanted} {
    set groups [dict create]
    foreach inst $::eco_added {
        set group [eco_group $inst]
        if {$wanted ne "all" && $group ni $wanted} continue
        set box [$inst getBBox]
        set margin 2000
        set item [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] left bottom right top
            lassign $item x1 y1 x2 y2
            set item [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
                [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
        }
        dict set groups $group $item
    }
    return [dict values $groups]
}

set report $::env(REPORTS_DIR)/6_0_eco1_place_check.rpt
set wanted all
for {set round 1} {$round <= 40} {incr round} {
    set bad [dict create]
    foreach box [eco_group_boxes $wanted] {
        drt::check_drc -box $box -output_file $report -marker_name ECO1_PLACE
        set handle [open $report]
        set sources {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*srcs: (.*)$} $line -> text]} {
                set sources [split [string trim $text] " "]
                continue
            }
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
            set held 0
            foreach source $sources {
                if {[string match net:* $source] && ![dict exists $rerouted_here [string range $source 4 end]]} {
                    set held 1
                }
            }
            if {!$held} continue
            set x1 [expr {round($x1 * $eco_dbu)}]
            set y1 [expr {round($y1 * $eco_dbu)}]
            set x2 [expr {round($x2 * $eco_dbu)}]
            set y2 [expr {round($y2 * $eco_dbu)}]
            foreach inst $eco_added {
                set cell [$inst getBBox]
                if {[$cell xMin] <= $x2 && [$cell xMax] >= $x1 && [$cell yMin] <= $y2 && [$cell yMax] >= $y1} {
                    dict set bad [$inst getName] $inst
                    puts "eco1: [$inst getName] in a fault with [join $sources { and }]"
                }
            }
        }
        close $handle
    }
    puts "eco1: placement check round $round, [dict size $bad] new cells in faults with held wiring"
    if {![dict size $bad]} break
    # Keep 1 um on either side of a failed place clear as well
    # Held wires run along the row, so the next site over mostly fails too.
    set wanted {}
    dict for {name inst} $bad {
        set box [$inst getBBox]
        dict lappend eco_blocked [$box yMin] [list [expr {[$box xMin] - $eco_dbu}] [expr {[$box xMax] + $eco_dbu}]]
        lassign [eco_center $inst] x y
        eco_place $inst [list $x $y]
        lappend wanted [eco_group $inst]
    }
}
if {[dict size $bad]} {
    utl::error FLW 993 "eco1: [dict size $bad] new cells still in faults with held wiring"
}
foreach inst $eco_added {
    eco_clear_fill $inst
}
puts "eco1: [llength $eco_added] cells added, [llength $eco_removed_fill] fill cells taken out"
foreach inst $eco_added {
    lassign [eco_center $inst] x y
    puts [format "eco1: cell %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($eco_dbu)}] [expr {$y / double($eco_dbu)}]]
}
