# Turku-WFU: dynamic warp-formation unit, flat ASAP7 block
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.4              # 3% a rail at 1.25 times the virus power; static drop scales with current

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw.fakeregfile_32x46 = 1.0    # both ports busy every cycle
macro_mw.fakeregfile_128x64 = 1.8

[[goal]]
figure = "bench_uniform_merge_rate"     # a uniform branch every cycle
min = 1.0

[[goal]]
figure = "bench_divergent_merge_rate"   # a divergent branch every two cycles
min = 1.0

[[goal]]
figure = "bench_issue_rate"
min = 1.0

[[goal]]
figure = "die_area_um2"                 # outline at RTL freeze: 53% utilization, 1.5:1 long east-west
max = 16600                             # core 152.28 x 101.52 um with a 2.16 um margin: 156.6 x 105.84 um
