# Illkirch-XTC revision A at the 1.1 GHz speed grade
#
# Revision A's flow settings and its floorplan, pin, grid, scan and clock
# scripts, read from revision A's configuration, with the grade's own
# functional constraints (clk_core at 909 ps) and the settings below.

include $(dir $(lastword $(MAKEFILE_LIST)))../reva/config.mk

# Constraints
export SDC_FILE = $(XTC_ROOT)/constraints/func_1100.sdc

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 909

# Repair
# Setup repair aims at 20 ps from the clock tree on. At 0 ps, run
# reva_1100_1 came out of global route at +0.04 ps and of detailed routing
# at -2.5 ps, as sign-off times it, since the hold buffers that follow each
# setup repair and the routed wires take a few ps back. The floorplan's
# repair keeps no margin, as in revision A.
export XTC_SETUP_MARGIN = 20
