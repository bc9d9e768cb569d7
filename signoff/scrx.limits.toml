# SCRX receiver block, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                     # twice the top level's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                 # top share of the 3% rail budget; the lane holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# Functional mode: clk_core from the chip PLL, clk_h and clk_q divided on the block
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift: every clock at 100 MHz, dividers bypassed
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_h"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_q"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Front end: 160 bits a lane in, coarse offset out, both on clk_q
[[timing.port]]
name = "fe_data*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "fe_offset*"
modes = ["func"]
output_ns = [0.0, 1.6]

# FEC: 64 bits a lane out on clk_h
[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.9]

# Register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained throughput: DP symbols delivered to the FEC per clk_core cycle, all lanes
[[goal]]
figure = "throughput_gbd"
value = "bench_symbols_per_cycle * 1.125"
min = 9.0

# Outline fixed at RTL freeze: eight 45.09 x 163.62 um lanes in one row at the
# 58% partition utilization, the west column, the south strip and the north band
[[goal]]
figure = "die_area_um2"
max = 106012                      # 467.424 x 226.8 um
