# amboseli_dpd: limits of the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeregfile_128x64 = 2.0

# clocks, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ports, functional
[[timing.port]]
name = ["car0_*", "car1_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["lb_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tbus_in*"]
modes = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["tbus_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# boundary for every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one complex sample per core cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "throughput_msps"
value = "bench_samples_per_cycle * 1000.0 / period_ns"
min = 1062.5

# carrier input to DAC output, fixed, at most 26 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 26

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at RTL freeze: 53% starting utilisation at 1.6:1,
# a die of 243.432 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 37202
