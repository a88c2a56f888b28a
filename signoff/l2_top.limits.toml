# Monchiquite-L2 top: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# 3% at 1.25 times power-virus power is 2.4% at that power, shared as 1.4 at the top and 1.0 in each slice
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.066 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.0282]

# AHB fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# cluster side
[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# memory side
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one 32-byte beat per cycle at the response port while read hits stream
[[goal]]
figure = "bench_min_hit_beats_per_kcycle"
min = 1000

# one 8-set range tested and released within 1,000 cycles after its drain
[[goal]]
figure = "bench_max_march_range_cycles"
max = 1000

# outline at the RTL freeze: eight slices, seven 10 um channels and two 80 um spine bands
[[goal]]
figure = "die_area_um2"
max = 465000
