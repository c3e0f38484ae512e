# Before global routing

# Setup margin of the repair at global route (see cts_post.tcl)
if {[info exists ::env(XTC_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(XTC_SETUP_MARGIN)
}

# Buffer the scan enable
# The port drives every SE pin directly (5,540 loads, 7 pF), and the
# placement repair left it alone because the functional SDC held it
# constant. The repair after the tree does not fix slew from a port, so a
# buffer is put at the port and the design repair builds the tree below it.
set scan_en_port [lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0]
set port_box [$scan_en_port getBBox]
set port_x [expr {[$port_box xMin] / 1000.0}]
set port_y [expr {[$port_box yMin] / 1000.0 - 2.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location [list $port_x $port_y] \
    -buffer_name scan_en_root -net_name scan_en_root_net

# Buffer the scan ports
# The chains are stitched after placement, so a chain's first SI pin and
# its last QN pin sit straight on a port. Each scan input gets a hold
# buffer at its pin, because its hold check counts from the mean clock
# arrival and a first flop clocked late missed it by 10 ps after routing.
# Each scan output gets a buffer that drives the port alone.
unset_dont_use [get_lib_cells */HB4xp67*]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
        [expr {[$pin_box yMin] / 1000.0 - 2.0}]]
    set buffer_name "scan_port_[string map {[ _ ] {}} $name]"
    if {[string match scan_in* $name]} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell HB4xp67_ASAP7_75t_R \
            -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    } else {
        insert_buffer -load_pins [get_ports $name] -buffer_cell BUFx2_ASAP7_75t_R \
            -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
}
set_dont_use [get_lib_cells */HB4xp67*]
puts "route: scan ports buffered"

# Free the test inputs for repair
# Both modes hold scan_mode and scan_en by case analysis, so repair skips
# the nets behind them, which sign-off still holds to the slew limit.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
puts "route: scan_en buffered from the port"
