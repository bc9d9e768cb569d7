# SCRX lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                     # twice the lane's estimate of 26,000

[limits]
ir_drop_pct = 1.0                 # lane share of the 3% rail budget; the top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

# Functional mode: the three related clocks arrive at the lane's own ports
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

# Scan shift: every clock at 100 MHz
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

# Outline fixed at RTL freeze: 58% partition utilization on the routed lane
[[goal]]
figure = "die_area_um2"
max = 7378                        # 45.09 x 163.62 um
