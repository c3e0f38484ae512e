# Illkirch-XTC, revision A at the 1.1 GHz speed grade: the specification's targets
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR drop
# The specification assumes 2.5 mW a bank and 1.5 mW a store. The SRAM
# Liberty already gives every macro 1.345 pJ on each clock edge, 2.7 mW at
# 1 GHz, and power.macro_mw would be added on top of it, so none is set.

[[goal]]
figure = "bench_tile_cycles"
max = 38000

# Outline frozen with the RTL: 257.472 x 162.540 um, 1.6:1 core at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41850
