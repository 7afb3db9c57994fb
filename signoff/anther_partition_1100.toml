# ============================================================================
# anther_partition_1100.toml
# Sign-off configuration of the partition, speed grade 1100 MHz
# ============================================================================

# The grade's limits, and the macros, structure and scan that it shares
# with the 1000 MHz partition
include = ["signoff/anther_partition_1100.limits.toml", "signoff/late_change/anther_partition.toml"]
design = "$design"

# Defaults for a run from the project's root. make grade-signoff-partition
# overrides root, design and constraints for a second run from the grade
# tree (build/grade_1100/tree), which runs the bench and gate simulation
# with the test demotion. The default design file is the tree's, with its
# paths under build/grade_1100/tree and without that test (written by
# grade_1100/grade.mk).
[vars]
root   = "."
design = "build/grade_1100/anther_partition_1100.json"
sdc    = "grade_1100/sdc"

# The grade tree's RTL synthesized at 0.909 ns, and its layout
[files]
synth = "$root/build/anther_partition_1100/results/1_synth.v"
odb   = "$root/build/anther_partition_1100/final/anther_partition.odb"
gds   = "$root/build/anther_partition_1100/final/anther_partition.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

# The grade drops into the block's floorplan, so the partition keeps the
# 1000 MHz partition's outline, pins and pin order. Everything inside is
# built again.
[frozen]
start  = "$root/build/anther_partition/final/anther_partition.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "speed grade 1100 MHz on the outline and pins of the 1000 MHz partition (Anther-MMU Specification, section 9)"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$sdc/anther_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/anther_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's timing at 0.909 ns
# ----------------------------------------------------------------------------

# Anther-MMU Specification, section 9.4: the top keeps 545 ps of each cycle
# for its port registers and the spine wires, and 455 ps on the pool paths,
# whose top registers sit at the spine centre. The partition keeps the rest.

[[timing.port]]
name      = "pool_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
