# Anther-MMU partition, speed grade 1100 MHz: limits from the specification
# The same partition as at 1000 MHz, on the frozen outline and pins, with
# the core clock at 1.1 GHz and the AXI4-Lite clock at half of it.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power: the 1000 MHz estimates scaled with the clock
[power.macro_mw]
fakeram_256x128 = 3.3
fakeregfile_128x64 = 1.65

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Throughput per partition, from the workload run
[[goal]]
figure = "bench_descriptors_per_cycle_per_partition"
min = 2.0

[[goal]]
figure = "bench_releases_per_cycle_per_partition"
min = 2.0

# The frozen partition's outline, at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16100
