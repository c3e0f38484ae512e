# Before the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, more than twice M5's, and the
# tree builder sizes its wire segments from it.
set_wire_rc -clock -layer M5

# Swap the clock gates to LVT
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> base]} continue
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    incr swapped
}
puts "cts: $swapped clock gates swapped to LVT"

# Put a cell FIRM on the row and site grid at a point
# The detailed placer does not move a FIRM cell, so it must be legal as
# placed. Cells already there are moved off it by the placer.
proc place_on_row {inst x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set snapped_x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $snapped_x [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    utl::error FLW 952 "no row under [$inst getName]"
}

# Find the root gate
set root_gate [$block findInst u_gate_process.g_root.u_cell]
if {$root_gate eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match *u_gate_process* [$inst getName]] &&
            [string match ICG* [[$inst getMaster] getName]]} { set root_gate $inst }
    }
}
if {$root_gate eq "NULL"} {
    utl::error FLW 950 "root clock gate u_gate_process not found"
}
set clock_net [$block findNet clk_core]
set process_net [[$root_gate findITerm GCLK] getNet]

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. The pins are joined to the register tree after it
# is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set clock_iterm [$inst findITerm clk]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} continue
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $clock_iterm disconnect
}
puts "cts: [dict size $::sram_clock_nets] SRAM clock pins disconnected"

# Split the clock gates whose registers are spread out
# Synthesis gives one gate to each enable, and some enables reach far:
# _76612_ clocks 640 registers over 130 x 46 um. Such a gate needs a second
# tree as wide as the trunk below it, and the tree builder then delays every
# other branch to match. A gate's registers are halved across the longer
# side of their box until each group is within 20 um (half-perimeter) and
# 16 registers, and each group gets a copy of the gate, with the same
# enable, clock and test pins, at the group's centre. A copy drives its
# registers itself, without a tree.
set ::clone_max_span [expr {20.0 * $dbu}]
set ::clone_max_sinks 16
proc sink_groups {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::clone_max_sinks && $width + $height <= $::clone_max_span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [sink_groups [lrange $sorted $half end]]]
}
set gates {}
foreach inst [$block getInsts] {
    if {$inst eq $root_gate} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    set driver_net [$clock_iterm getNet]
    if {$driver_net ne $clock_net && $driver_net ne $process_net} continue
    lappend gates $inst
}
set copies 0
set split_gates 0
foreach gate $gates {
    set gclk_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set groups [sink_groups $sinks]
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set centre_x [expr {round($sum_x / [llength $group])}]
        set centre_y [expr {round($sum_y / [llength $group])}]
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_copy$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation $centre_x $centre_y
        $copy setPlacementStatus PLACED
        incr index
    }
    if {$index > 1} { incr split_gates }
}
puts "cts: $split_gates spread clock gates split into $copies more copies"

# Size the local gates to drive their registers
# An ICGx1 in LVT is too weak for 16 registers over 20 um, and these gates
# are clock cells, so they go to ICGx3 in SLVT.
set sized 0
foreach inst [$block getInsts] {
    if {$inst eq $root_gate} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver_net [[$inst findITerm CLK] getNet]
    if {$driver_net ne $clock_net && $driver_net ne $process_net} continue
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
    incr sized
}
puts "cts: $sized local clock gates sized to ICGx3 SLVT"

# Give the free registers a buffer of their own under the clock pin
# The port is driven by a BUFx2 in the SDC. With the free registers on its
# net, the tree builder's first buffer sits at their centre, 100 um from the
# pin, and the port alone takes over 80 ps. The port now sees two cells
# side by side.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - round(2.0 * $dbu)}]
set free_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clkfree_root]
set free_net [odb::dbNet_create $block clk_core_free]
$free_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getInst] eq $root_gate} continue
    $iterm disconnect
    $iterm connect $free_net
    incr moved
}
[$free_buffer findITerm A] connect $clock_net
[$free_buffer findITerm Y] connect $free_net
puts "cts: $moved free clock loads moved to clk_core_free"

# Put the registers without a local gate behind local buffers
# Registers straight on a trunk net get a tree of their own beside the
# gates' tree, and the tree builder delayed it by a chain of six buffers to
# match the gates. Grouped as the gates' registers are, each group behind a
# buffer at its centre, every register sits one local driver below the
# trunk, whether behind a gate or not.
set grouped 0
set group_buffers 0
foreach net [list $process_net $free_net] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(ICG|BUF)} [$master getName]]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set index 0
    foreach group [sink_groups $sinks] {
        set name "clkgroup_[$net getName]_$index"
        set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] $name]
        set group_net [odb::dbNet_create $block "${name}_out"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $group_net
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
            incr grouped
        }
        $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $buffer setPlacementStatus PLACED
        incr index
        incr group_buffers
    }
}
puts "cts: $grouped registers without a local gate behind $group_buffers local buffers"

# Place the root gate under the clock pin
# The pin lies at mid-north over a bank channel, and the gate goes at the
# top of that channel. The tree builder moves a gate to its registers'
# centre unless it is FIRM. It drives the whole gated trunk, so it is the
# largest single-height gate in SLVT.
$root_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
place_on_row $root_gate $root_x $root_y
set free_x [expr {$root_x - [[$free_buffer getMaster] getWidth] - round(0.54 * $dbu)}]
place_on_row $free_buffer $free_x $root_y
puts "cts: root gate [$root_gate getName] at ([expr {$root_x / double($dbu)}], [expr {$root_y / double($dbu)}])"

# Buffer the copied gates' enables
# A gate split into copies puts all of them on one enable net, up to 40
# loads over 130 um: unrepaired, one such net had a slew of 1.6 ns and a
# setup slack of -253 ps. The rest of the design was repaired at placement,
# so this repair finds only those nets (19 on the current netlist).
if {[info exists ::env(DONT_USE_CELLS)]} { set_dont_use $::env(DONT_USE_CELLS) }
estimate_parasitics -placement
repair_design

# Build only the trunks and the APB clock
# The local gates and buffers drive their registers straight, so the tree
# builder gets the two trunks below the pin, the APB clock and its gates'
# nets. The port net keeps its two loads: built, it got two levels of
# buffers, about 40 ps. Trees built from a list are not balanced against
# each other, so POST_CTS_TCL balances the two trunks. ORFS reads CTS_ARGS
# after this hook, so the list is added to it here.
set tree_nets [list [$free_net getName] [$process_net getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver_net [[$inst findITerm CLK] getNet]
    if {$driver_net eq "NULL" || $driver_net eq $clock_net || $driver_net eq $process_net || $driver_net eq $free_net} continue
    lappend tree_nets [$driver_net getName] [[[$inst findITerm GCLK] getNet] getName]
}
set tree_nets [lsort -unique $tree_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "cts: tree nets $tree_nets"
