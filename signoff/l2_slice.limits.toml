# Monchiquite-L2 slice: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

[limits]
# 3% at 1.25 times power-virus power is 2.4% at that power, shared as 1.0 in each slice and 1.4 at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.066 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.0282]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# hit latency at the slice ports, worst hit of any run
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# one 32-byte beat per cycle while one slice streams read hits
[[goal]]
figure = "bench_min_hit_beats_per_kcycle"
min = 1000

# outline at the planned 53% starting utilization: 20,420 um2 of cells and macros at the
# frozen RTL's floorplan over 0.53 is 38,530 um2 of core, plus the 1.08 um edge strips
[[goal]]
figure = "die_area_um2"
max = 38740
