# Anther-MMU block top, speed grade 1100 MHz: limits from the specification
# The same block as at 1000 MHz, on the frozen outline and pins. Each port
# budget keeps its share of the period that it has at 1000 MHz.
kind = "block"
kit = "asap7"
cells = 13000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode: 40%, 50%, 45% and 55% of the core clock's
# period, and 40% of the AXI4-Lite clock's
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "enq_*"
modes = ["func"]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.727]
output_ns = [0.0, 0.727]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput per partition, from the workload run
[[goal]]
figure = "bench_descriptors_per_cycle_per_partition"
min = 2.0

[[goal]]
figure = "bench_releases_per_cycle_per_partition"
min = 2.0

# The frozen block's outline: four partitions, spine and channels
[[goal]]
figure = "die_area_um2"
max = 75000
