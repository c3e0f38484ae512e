# Illkirch-XTC revision A

XTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XTC_SCRIPTS = $(XTC_ROOT)/flow/scripts

export DESIGN_NAME = xtc
export DESIGN_NICKNAME = xtc
export PLATFORM = asap7

# Sources and constraints
XTC_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XTC_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(XTC_ROOT)/,$(XTC_RTL_FILES))
export SDC_FILE = $(XTC_ROOT)/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC's own pass in synth leave the 16x8 products
# well short of 1 GHz, so both are off and ABC maps once for delay.
export SYNTH_SCRIPT = $(XTC_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline is fixed so that revision B can keep these pin positions.
# scripts/size_core.tcl checks it against the netlist.
export DIE_AREA = 0 0 257.472 162.540
export CORE_AREA = 2.160 2.160 255.312 160.380
export FOOTPRINT_TCL = $(XTC_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(XTC_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(XTC_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(XTC_SCRIPTS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(XTC_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(XTC_SCRIPTS)/cts_channels.tcl

# Clock tree and repair
# The tree builder gets only the two trunks below the root gate and the
# free-register buffer under the clock pin, and the APB clock. Local gates,
# split by location, and group buffers drive their registers directly, and
# each SRAM clock pin gets its own buffer after the tree. Timing is repaired
# in POST_CTS_TCL, after the SDC is read again for the built tree, so the
# stock repair is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export XTC_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(XTC_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(XTC_SCRIPTS)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 40

# Global and detailed routing
# Design repair aims at 90% of each slew limit, because routed nets load
# their drivers more than the estimate that the repair sees. Without the
# margin one bank's write enable reached 326 ps against 320 ps after
# routing (run reva_route_8).
export PRE_GLOBAL_ROUTE_TCL = $(XTC_SCRIPTS)/route_pre.tcl
export SLEW_MARGIN = 10

# Fill and final report
export PRE_FINAL_REPORT_TCL = $(XTC_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(XTC_SCRIPTS)/final_post.tcl
