# Illkirch-XTC functional mode, revision A at the 1.1 GHz speed grade
#
# Revision A's functional constraints with clk_core at 909 ps. Only the
# period and the three bounds that are one clk_core period (the two
# crossings and rst_core_n) differ from revision A's file, which stays as
# released.

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries payload held stable while its request is up, so
# each is bounded at one clk_core period (909 ps) and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Function mode: scan held off
# Case analysis selects functional mode, so scan shift paths and the reset
# bypass are not timed here. The shift mode times them.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Hand-off timing models are written without the driver, since the model
# would count it into every arc and the SoC times its own drivers.
if {![info exists ::xtc_timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Ingress
set ingress_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Peak stream
set_input_delay {*}$core_outside -max 450 [get_ports pk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pk_ready]
set peak_outputs [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$core_outside -max 450 $peak_outputs
set_output_delay {*}$core_outside -min 0 $peak_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# Chain 7 holds the pclk registers and chains 0 to 6 the clk_core ones. In
# function the chain ends are ordinary register paths, so they keep a budget.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 400 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_core_n and presetn are asserted asynchronously. Their paths into the
# synchronizers' clears, and through the clears to in_ready, pk_valid and
# apb_pready, are bounded at one period of their own clock instead of a
# clocked budget, and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
