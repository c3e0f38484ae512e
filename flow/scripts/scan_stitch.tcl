# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Trace a clock pin back to its port through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Sort the scan flops by clock
set flops [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        utl::error FLW 930 "scan flop [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source [list $x $y $inst]
}

# Split the clk_core flops into seven vertical stripes
# Chain 7 takes the pclk flops, so no chain mixes clocks.
set core_flops [lsort -integer -index 0 [dict get $flops clk_core]]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [dict get $flops pclk]

# Order each chain in rows of 10 um, south to north, alternating direction
# The chain then ends at the north edge, near its scan_out pin.
proc snake {members dbu} {
    set row_height [expr {10 * $dbu}]
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Find or make the net on a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Drive a scan output from the end of its chain
# The netlist drives scan_out low, through a port buffer after buffering.
proc drive_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"} {
                $input disconnect
                $input connect $net
                return
            }
        }
        $bterm disconnect
    }
    $bterm connect $net
}

# Stitch the chains
for {set chain 0} {$chain < 8} {incr chain} {
    set ordered [snake [lindex $chains $chain] $dbu]

    # Keep a synchronizer's first stage off the end of the chain
    # The last flop drives scan_out, and a first stage may feed nothing but
    # its second stage outside shift. The nearest other flop before it
    # takes the end instead.
    if {[string match *stage1* [[lindex $ordered end] getName]]} {
        set index [expr {[llength $ordered] - 2}]
        while {$index >= 0 && [string match *stage1* [[lindex $ordered $index] getName]]} {
            incr index -1
        }
        set moved [lindex $ordered $index]
        set ordered [linsert [lreplace $ordered $index $index] end $moved]
        puts "scan: chain $chain ends on [$moved getName], not on a synchronizer's first stage"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out $block "scan_out\[$chain\]" $previous
    puts "scan: chain $chain has [llength $ordered] flops"
}

# Remove tie cells and buffers left without loads
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
estimate_parasitics -placement
