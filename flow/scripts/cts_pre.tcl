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

# Move the root gate under the clock pin
# The pin lies at mid-north over a bank channel, and the gate goes at the
# top of that channel. The tree step legalizes it.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - round(2.0 * $dbu)}]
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
$root_gate setLocation $root_x $root_y
$root_gate setPlacementStatus PLACED
puts "cts: root gate [$root_gate getName] at ([expr {$root_x / double($dbu)}], [expr {$root_y / double($dbu)}])"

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
