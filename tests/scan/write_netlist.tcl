# Scan netlist and chain map

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
puts "scan: reading $database"
if {![file exists $database]} {
    puts "scan: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Find the driver of a net
# The result is the port name for a primary input, else the driving pin.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Trace each chain back from its scan_out port
# Buffers and inverters between flops are stepped over. Every SDFH
# inverts the bit it shifts, so the chain's polarity is the parity of
# the flops and inverters together.
set failures {}
set chained 0
set lines {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set error ""
    while {1} {
        if {$net eq "NULL"} { set error "has an unconnected link"; break }
        set driver [driver_of $net]
        if {$driver eq ""} { set error "has the undriven net [$net getName]"; break }
        lassign $driver kind object
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$chain\]"} { set error "starts at port $object" }
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } else {
            set error "passes through [$inst getName] ($master)"
            break
        }
        if {$flops > 100000} { set error "does not end"; break }
    }
    if {$error ne ""} {
        lappend failures "chain $chain $error"
        continue
    }
    set inverted [expr {$inversions % 2}]
    puts "scan: chain $chain has $flops flops, [expr {$inverted ? {inverted} : {not inverted}}]"
    lappend lines "$chain $flops $inverted"
    incr chained $flops
}

# Count the scan flops left off the chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan: $chained of $scan_flops scan flops are on the chains"
if {$chained != $scan_flops && [llength $lines] == 8} {
    lappend failures "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

if {[llength $failures]} {
    foreach failure $failures { puts "scan: FAIL $failure" }
    exit 1
}

# Write the chain map
set channel [open $chain_file w]
puts $channel [join $lines \n]
close $channel

# Write the netlist without the physical cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]} {
        lappend physical $name
    }
}
puts "scan: writing $netlist without [join $physical {, }]"
write_verilog -remove_cells $physical $netlist
