# After the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup margin of the repairs from the tree on
# XTC_SETUP_MARGIN (the 1.1 GHz grade's) sets the margin of this repair and
# of the one at global route, but not of the floorplan's.
if {[info exists ::env(XTC_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(XTC_SETUP_MARGIN)
}

# Constrain with the built tree
# SDC_FILE is unset by this stage, so the constraints come from XTC_SDC.
set ::clock_tree_built 1
source $::env(XTC_SDC)

# Free scan_en for repair
# The functional SDC holds scan_en at 0, which would leave the chain paths
# without hold repair. Sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Give the far loads of a tree buffer a twin of it
# A tree buffer near the top of a quadrant drives up to 15 leaf buffers, and
# the one or two leaves in a corner, 45 to 80 um away, see a slew of 150 ps
# and arrive 50 ps after their driver: those sinks set the skew. A twin of
# the buffer beside it, on the same input, drives those far leaves alone.
set far_limit [expr {45.0 * $dbu}]
set twins 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set loads 0
    set far {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $far_limit} { lappend far $iterm }
    }
    if {![llength $far] || [llength $far] == $loads} continue
    set twin [odb::dbInst_create $block [$inst getMaster] "clkbuf_far_$twins"]
    set twin_net [odb::dbNet_create $block "clkbuf_far_${twins}_out"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr twins
}
estimate_parasitics -placement
puts "cts: $twins tree buffers given a twin for their far loads"

# Find the register clock pins below a net, through buffers and gates
proc domain_pins {root} {
    set pins {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Find the median late arrival of pins in ps
proc median_arrival {pins} {
    set arrivals {}
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} { lappend arrivals [expr {[$path arrival] * 1e12}] }
    }
    if {![llength $arrivals]} { return 0 }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Balance the free registers against the gated ones
# The two trunks below the pin are built apart, and the free one, with a
# tenth of the loads, is shallower. Buffers go in front of its root, one at
# a time, until its registers' median is within 10 ps of the gated ones'
# (four buffers, about 80 ps, on the current netlist).
set root_gate [$block findInst u_gate_process.g_root.u_cell]
set free_root [$block findInst clkfree_root]
set gated_pins [domain_pins [[$root_gate findITerm GCLK] getNet]]
set free_pins [domain_pins [[$free_root findITerm Y] getNet]]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
lassign [$free_root getLocation] free_x free_y
set added 0
while {1} {
    estimate_parasitics -placement
    sta::find_timing
    set gated [median_arrival $gated_pins]
    set free [median_arrival $free_pins]
    if {$free >= $gated - 10.0 || $added >= 10} break
    set buffer [odb::dbInst_create $block $delay_master "clkfree_delay_$added"]
    set net [odb::dbNet_create $block "clkfree_delay_${added}_out"]
    $net setSigType CLOCK
    set input [$free_root findITerm A]
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$free_x - ($added + 1) * [$delay_master getWidth]}] $free_y
    $buffer setPlacementStatus PLACED
    incr added
}
puts [format "cts: free registers at %.1f ps against %.1f ps gated after %d delay buffers" $free $gated $added]

# Find the nets of a clock tree below a net
# The walk passes tree buffers and inverters, never a clock gate, so a
# macro stays in its own gated domain.
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Find the late arrival at a pin in ps
proc late_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

# Find the register latencies
sta::find_timing
set latencies {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { lappend latencies [expr {[$path arrival] * 1e12}] }
}
if {![llength $latencies]} {
    utl::error FLW 951 "no register clock pin has a clock arrival"
}
set latencies [lsort -real $latencies]
set target [lindex $latencies [expr {[llength $latencies] / 4}]]
puts [format "cts: register latency %.1f to %.1f ps, lower quartile %.1f ps" \
    [lindex $latencies 0] [lindex $latencies end] $target]

# Hang each SRAM clock pin on its own tree
# An SRAM clock pin is 25 fF, as much as 50 registers, so each one gets a
# buffer of its own at the pin. The buffer's input takes the tree net, with
# a driver or a load within 30 um, whose arrival there comes closest to the
# lower quartile of the register latencies less the buffer's delay. A load
# counts as well as the driver, since the registers next to a bank are
# often nearer to its pin than any driver. The SRAM inputs need 50 ps of
# hold, and a clock later than the registers that drive them adds a chain
# of hold buffers to every input. A longer stub arrives later than the
# point it starts from.
set stub_delay 1.0
set stub_limit 30.0
set buffer_delay 25.0
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set sram_buffers {}
set index 0
dict for {inst_name net_name} $::sram_clock_nets {
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm clk]
    lassign [lrange [$clock_iterm getAvgXY] 1 2] pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer "clksram_$index"]
    set sram_net [odb::dbNet_create $block "clksram_${index}_out"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_iterm connect $sram_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer [$block findNet $net_name] $pin_x $pin_y 0.0 "$inst_name/clk"]
    incr index
}

# Choose a tap for each SRAM buffer, twice
# The second choice corrects each estimate by how far the first one missed
# at that SRAM, and each SRAM keeps the better of its two taps as timed.
set tried [dict create]
foreach pass {1 2} {
    set corrected {}
    foreach entry $sram_buffers {
        lassign $entry buffer root pin_x pin_y correction pin_name
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        set best $root
        set best_error ""
        set best_estimate 0
        foreach net [tree_nets $root] {
            if {[string match clksram_* [$net getName]]} continue
            foreach iterm [$net getITerms] {
                lassign [lrange [$iterm getAvgXY] 1 2] x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance > $stub_limit} continue
                set arrival [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$arrival eq ""} continue
                set estimate [expr {$arrival + $stub_delay * $distance + $buffer_delay + $correction}]
                set error [expr {abs($estimate - $target)}]
                if {$best_error eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                    set best_estimate $estimate
                }
            }
        }
        $input connect $best
        lappend corrected [list $buffer $root $pin_x $pin_y $correction $pin_name $best_estimate]
    }
    estimate_parasitics -placement
    sta::find_timing
    set sram_buffers {}
    foreach entry $corrected {
        lassign $entry buffer root pin_x pin_y correction pin_name estimate
        set arrival [late_arrival $pin_name]
        if {$arrival eq ""} { set arrival $estimate }
        puts [format "cts: pass %d %s on %s, %.1f ps for %.1f estimated" $pass [$buffer getName] \
            [[[$buffer findITerm A] getNet] getName] $arrival $estimate]
        lappend sram_buffers [list $buffer $root $pin_x $pin_y [expr {$correction + $arrival - $estimate}] $pin_name]
        dict lappend tried [$buffer getName] [list [expr {abs($arrival - $target)}] [[$buffer findITerm A] getNet]]
    }
}
dict for {name taps} $tried {
    set input [[$block findInst $name] findITerm A]
    set net [lindex [lsort -real -index 0 $taps] 0 1]
    $input disconnect
    $input connect $net
    puts "cts: $name on [$net getName]"
}
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -clocks clk_core -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
puts "cts: before repair setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair setup and hold
# The hold buffers (HB*xp67) are freed here alone, since the platform's
# *xp* pattern bars them. With BUFx2 alone, the SRAM inputs used up the
# buffer limit (RSZ-0060).
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Put the trunk on a double-spacing rule
# Every clock net whose loads are only tree cells and gates is trunk. The
# tree is built without a rule, because repair after it stops on one
# (ODB-0445). The rule doubles spacing only. The kit's width tables allow no double
# width (M4 and M5 take 24 or 120 nm, M6 and M7 32 or 160 nm), and the
# router flagged 1,400 rect-only shapes where double-width wires met vias.
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $name]} { set trunk 0 }
    }
    if {$trunk && [llength [$net getITerms]] > 1} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# Report the tree after repair
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -clocks clk_core -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
puts "cts: after repair setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_design_area
