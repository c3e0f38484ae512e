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
