# Carmanah-MAS, 1.25 GHz speed grade: limits from the block specification
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1-M7
top_supply_layer = "M9"            # M8-M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.9      # 3.5 mW at 1.125 GHz scaled by 1.25/1.125, for IR analysis
macro_mw.fakeram7_128x64 = 2.8     # 2.5 mW at 1.125 GHz scaled by 1.25/1.125, for IR analysis

[timing]
max_delay_ns = 0.800               # bound on any clock-domain crossing or asynchronous input: one compute period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk"                       # compute clock, 1.25 GHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fclk"                      # fabric clock, 800 MHz, asynchronous to clk
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "clk"                       # scan shift clock, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fclk"                      # only where the fabric domain keeps its own clock in shift
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
optional = true

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "cmd_*"                     # command stream, from the nearby sequencer
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"                     # sample output, to the compositor
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"                    # tile fill, from the frame-store fabric
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_*"                     # credit return, to the frame-store fabric
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_throughput_pct"    # FIGURE throughput_pct, sustained rotated workload with fills running
min = 75.0

[[goal]]
figure = "bench_cmd_latency_cycles"   # FIGURE cmd_latency_cycles, command to output without conflicts or fill contention
max = 19

[[goal]]
figure = "die_area_um2"            # the outline of release 1.0, so that either grade fits the same place: 200.88 by 125.55 um bounding box
max = 25221
