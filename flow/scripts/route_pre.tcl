# Before global routing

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
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
puts "route: scan_en buffered from the port"
