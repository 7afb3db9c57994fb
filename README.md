# Anther-MMU

Anther-MMU is the lossless-class admission and buffer accounting block of
one 32-port pipe of a 12.8 Tbps leaf switch. It takes two packet
descriptors and two buffer releases per cycle in each of four mirrored
hardened partitions, charges every packet to its ingress priority group
and to a shared pool, drives priority flow control (PFC) upstream, and
keeps an accounting record per handle. The block is implemented in ASAP7
at 1.0 GHz: four `anther_partition` instances (each with 2 rule SRAMs and
8 record SRAMs) west and east of the `anther_mmu` spine, which holds the
port registers, the AXI4-Lite slave, the pool totals and the PFC outputs.

<img src="doc/images/partition_routed.png" width="200" alt="Routed partition"> <img src="doc/images/top_routed.png" width="200" alt="Routed block top">

*Left: routed partition (run partition-aspect). Right: routed block top
with its four mirrored partitions and the planned repeaters in the
channel (run signoff-frozen). Standard cells grey, SRAMs and partitions
blue, clock cells green, spare cells red, withheld M6 bands light blue,
pins orange.*

A faster speed grade, 1100 MHz (core clock 0.909 ns, AXI4-Lite clock
1.818 ns), is built beside the released design on the same outline and
pins, as its own pair of levels `anther_partition_1100` and
`anther_mmu_1100` (section "Speed grade 1100 MHz" below).

## Targets and results

Both levels are **signed off** and the block is **frozen at commit
`f6b671b`**. One `make signoff` from an empty build folder in a fresh
clone of that commit (run signoff-frozen, 2 h 0 min) built both levels to
GDS and gave SIGNOFF PASS for the partition (29 checks) and for the top
(30 checks). The own checks passed in the same run: scan shift through
every chain, four-state reset, flat timing across both levels, and the
utilization, SLVT, pin-side and clock targets. `make` at that commit
rebuilds the frozen databases, which are the start of the late change.
Release 1.0 (commit `c948d04`) adds the late change on all layers, and
release 1.1 (commit `417dbc6`) adds it on metal only as well. Each was
built by one `make signoff` from an empty build folder in a fresh clone
of its commit, which gave SIGNOFF PASS with `--release` for each of its
configurations and passed every own check, flat timing with each ECO'd
partition included; `make handoff` in the 1.1 clone wrote and checked
the views of all three stages. Releases are named by commit; the
repository holds no tag.

| Release | Commit | Run | What it holds |
|---|---|---|---|
| frozen | `f6b671b` | signoff-frozen (2 h 0 min) | partition and block at 1000 MHz, two configurations |
| 1.0 | `c948d04` | signoff-release (2 h 40 min) | frozen levels and the all-layer late change: four configurations |
| 1.1 | `417dbc6` | signoff-release-1.1 (3 h 17 min, two jobs) | 1.0 and the metal-only late change: six configurations |
| 1.1, again | `771b998` | signoff-rerun-1.1 (2 h 55 min, two jobs) | the same six configurations after a comment of one of them changed; every figure as in 1.1 |
| 1.2 | `125ceef` | signoff-release-1.2 (2 h 28 min from empty at `08fb4a8`, then 29 min 45 s at `125ceef`, three jobs) | the 1100 MHz grade: two configurations, both SIGNOFF PASS with `--release` in the second run |

The table gives
each target of the specification against the latest measured figure and
the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | partition-ties (bench) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.6% | signoff-frozen |
| Partition aspect | about 1.6 | 1.58 (100.224 x 158.220 um, 15,857 um2 against 16,100) | partition-aspect |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | +15.0 ps | signoff-frozen |
| Partition hold at SS and FF | slack at least 0 | +20.6 and +6.0 ps | signoff-frozen |
| Partition clock insertion at SS | 300 ps budget | 173 to 242 ps, skew 68 ps | signoff-frozen (target check) |
| Partition static IR drop | 1.0% | 0.380% (estimate) | signoff-frozen |
| Partition DRC, LVS, routing, equivalence | clean | clean | signoff-frozen |
| Block outline | at most 75,000 um2 | 212.436 x 345.870 um, 73,475 um2 | signoff-frozen |
| Top global route | no overflow | 0 (3 min 4 s) | route-top-rc |
| Top detailed route | no violation | none (first ECO round's full reroute, second round's incremental reroute) | signoff-frozen |
| Top setup at SS | slack at least 0 | +9.1 ps | signoff-frozen |
| Top hold at SS and FF | slack at least 0 | +16.5 and +13.1 ps | signoff-frozen |
| Top slew | 320 ps at the slow corner | none over (worst 314.8 ps) | signoff-frozen |
| Top static IR drop | 2.0% | 0.996% VDD, 0.768% VSS (estimate) | signoff-frozen |
| Top clock slew and port skew | 60 ps at TT, 50 ps | pass | signoff-frozen |
| Clock targets (`clk`, `axi_clk` mean within 30 ps of the partitions' insertion) | SS and FF | clk +3 and -4 ps, axi_clk +9 and -21 ps | signoff-frozen |
| Flat timing across both levels | slack at least 0 | setup +9.1 ps (SS), hold +16.5 ps (SS) and +6.0 ps (FF) | signoff-frozen |
| SLVT share | at most 28% of cells at each level | 11.7% partition, 10.4% top | signoff-frozen |
| Spine and channel width | at most 12 um | 11.99 and 11.89 um | signoff-frozen |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20; partition 29/30, 20/20 | signoff-frozen |
| Coverage | 90% of lines and branches | 99.7% and 99.0% | signoff-frozen |
| Sign-off | SIGNOFF PASS at each level | PASS at both levels | signoff-frozen |
| Late-change ECO on the routed partition | SIGNOFF PASS of its own configuration | PASS, 30 checks (signoff-release-1.1); 46 spares, 49 new cells, 0 moved, 214 nets rerouted | late-change-eco, signoff-release-1.1 |
| Late-change ECO, release run | SIGNOFF PASS of every configuration | four PASS with `--release` (1.0), six PASS with `--release` (1.1) | signoff-release, signoff-release-1.1 |
| Block on the ECO'd partition | SIGNOFF PASS of its own configuration, top unchanged | PASS, 31 checks (signoff-release-1.1); `[frozen]` 0 cells and 0 nets changed | late-change-block, signoff-release-1.1 |
| Flat timing after the late change | slack at least 0 | setup +9.1 ps (SS), hold +16.5 ps (SS) and +6.4 ps (FF) | signoff-release |
| Late change on metal only | SIGNOFF PASS of its own configuration, base layers frozen | PASS, 30 checks (signoff-release-1.1); 26 spares, 0 cells added, removed, resized or moved, 71 nets rerouted; setup +14.8 ps (SS), hold +6.0 ps (FF) | late-change-metal, signoff-release-1.1 |
| Block on the metal-only partition | SIGNOFF PASS of its own configuration, top unchanged | PASS, 31 checks (signoff-release-1.1); `[frozen]` 0 changes on outline, pins, placement and M1 to M9 | late-change-metal, signoff-release-1.1 |
| Flat timing with the metal-only partition | slack at least 0 | setup +9.1 ps (SS), hold +16.5 ps (SS) and +6.0 ps (FF) | flat-timing-metal |
| CI time | about 20 minutes | make test 600 s in a fresh clone with an empty HOME | .ci/run |

## Speed grade 1100 MHz

The grade implements release 1.0's late change from synthesis on, at
0.909 ns, on the frozen partition and block outlines, pins and pin order
(Anther-MMU Specification, section 9). Its sources are the patched copy
of the late change plus the patches and constraints in `grade_1100/`,
applied in `build/grade_1100/tree`; the released sources are untouched.
No RTL change was needed: synthesis gives the same netlists as at
1000 MHz, placed timing was within 5% of the period at both levels, and
size and threshold repair closed both. The top needed a third routed
round that swaps flavours alone (launching register to L, four clock
buffers of the capturing registers to R), for a 20-bit carry chain of
the pool totals that is SL throughout. The table gives the grade's
figures beside release 1.1's, slack in ps.

<img src="doc/images/partition_1100_routed.png" width="200" alt="Routed partition, 1100 MHz"> <img src="doc/images/top_1100_routed.png" width="200" alt="Routed block top, 1100 MHz">

*Left: routed partition of the grade (run partition-1100). Right: routed
block top of the grade (run top-1100). Colours as above.*

| Figure | 1000 MHz (release 1.1) | 1100 MHz | Run |
|---|---|---|---|
| Partition setup at SS | +15.0 | +10.9 | partition-1100 |
| Partition hold at SS and FF | +20.6 and +6.0 | +19.2 and +6.0 | partition-1100 |
| Top setup at SS | +9.1 | +9.3 | top-1100 |
| Top hold at SS and FF | +16.5 and +13.1 | +11.0 and +8.6 | top-1100 |
| Flat setup at SS, hold at SS and FF | +9.1, +16.5, +6.0 | +9.3, +11.0, +5.4 | top-1100 (flat timing check) |
| SLVT share, partition and top | 11.7%, 10.4% | 10.5%, 12.9% | top-1100 (target check) |
| Cells placed, partition and top | 24,745 and 10,894 | 25,200 and 10,955 | partition-1100, top-1100 |
| Cell area, partition and top | 3,281.1 and 2,175.1 um2 | 3,347.7 and 2,183.0 um2 | partition-1100, top-1100 |
| Power, partition and block (workload, TT, SRAM estimates) | 74.76 and 305.79 mW | 82.09 and 335.83 mW | partition-1100, top-1100 |
| Static drop VDD, partition and top (estimates) | 0.380%, 0.996% | 0.417%, 1.093% | partition-1100, top-1100 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS with `--release` at both levels (30 and 31 checks) | signoff-release-1.2 |

Before the grade was built, release 1.1's layouts were timed at 0.909 ns
by class (record gap-1100): the partition read -76.2 ps over 361
endpoints, the top -54.9 ps over 52, mostly statistics counters, group
limits, the counter loop, the pool totals and the far row's port paths.
The review of the grade's section found nine faults, which are design
review rows 35 to 43.

Release 1.2 is the grade at commit `125ceef` (record
signoff-release-1.2). `make -j3 signoff-1100 THREADS=6` from an empty
build folder in a fresh clone of `08fb4a8` built the frozen levels and
the grade (2 h 28 min), gave SIGNOFF PASS for the partition and passed
every own check, but the top failed drc and lvs because its final stage
had merged the frozen partition's GDS. After the fix the clone was
fast-forwarded to `125ceef` and the same command, run again, rebuilt
only the top's final stage and gave SIGNOFF PASS with `--release` for
both configurations (30 and 31 checks) and passed every own check and
flat timing (29 min 45 s). A single run from an empty build folder at
`125ceef` was not made.

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model with the mutants and
coverage bars met; constraints by mode and level; both levels from RTL
to GDS, signed off in one `make signoff` from a clean checkout, and the
own checks. The top's second ECO round places one hold cell beside each
register whose data pin reads under 10 ps of hold after the first
round's full reroute (record route-top-hold). `signoff/pending` is empty.

The late change is applied beside the frozen flow. The RTL and bench
patches in `eco/` pass the bench, mutants and coverage on a patched copy
(record late-change-bench). A scripted ECO on the routed partition
signs off with its own configuration and a `[frozen]` table against the
frozen partition (record late-change-eco). The frozen top written again
with the ECO'd partition's views signs off with its own configuration
and a `[frozen]` table against the frozen block, which reads no change
(record late-change-block). Flat timing passes before and after the ECO
(record flat-timing-eco), and `make handoff` writes the views of both
stages (record handoff).

The same change is also made on metal only, for a partition whose base
layers are already in the fab (Anther-MMU Specification, section 8.7).
It rewires 26 spare cells and moves 80 input pins of frozen cells, with
no cell added, removed, resized or moved and fill untouched. Its
configuration freezes the base layers and signs off, and so does the
frozen block written again on its views; flat timing with it passes
(records late-change-metal and flat-timing-metal). The table compares
the two forms with the frozen partition, slack in ps.

| Figure | Frozen partition | All-layer ECO (1.0) | Metal-only ECO |
|---|---|---|---|
| setup at SS | +15.0 | +14.4 | +14.8 |
| hold at FF | +6.0 | +6.0 | +6.0 |
| spare cells used | . | 46 | 26 |
| cells added, removed, resized, moved | . | 49, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | . | 214 (bound 230) | 71 (bound 80) |
| base layers | . | changed (new cells, fill replaced) | unchanged |
| block on its views, setup and hold | +9.1, +13.1 | +9.1, +13.1 | +9.1, +13.1 |
| flat timing, hold at FF | +6.0 | +6.4 | +6.0 |

The 1100 MHz grade is closed at both levels: both configurations give
SIGNOFF PASS with `--release`, the bench and gate simulation pass at
0.909 ns, and scan shift, four-state reset, targets and flat timing pass
(record signoff-release-1.2, with the caveat given there). Left open in
it: the record
SRAMs' read lost 86 ps of margin against release 1.1 without a traced
cause (it keeps +109.2 ps, review row 37); four of the top's clock
buffers are R, against the L that the specification gives clock
buffers, as useful skew for the pool totals (section 9.3).

Open: the replacement case of review row 28 (a paused group can refill a
full lossy pool up to its ceiling) waits for an architecture decision,
as the review table says. `make handoff` is a target of its own, not part
of `make signoff`; for release 1.1 it ran after `make signoff` in the same
clean clone (record signoff-release-1.1).

In the functional mode the setup of paths from the scan inputs is not
timed (Anther-MMU Specification, section 4.4): `scan_en` is 0 there, and
the bench drives the scan inputs with a pseudo-random pattern in every
test. Sign-off lists these inputs as a test-only crossing.

## RTL freeze

The RTL is frozen at the commit that registered `enq_admit` and the AXI
response code with reset. Every later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout. Nothing else is installed.

## Use

| Command | What it does |
|---|---|
| `make test` | the tests of every landing: bench at both levels, mutants, the partition flow through placement, the floorplan check and its self-test, `signoff run --early` at both levels (`.ci/run` calls it) |
| `make partition-place` | partition from RTL to a placed database in `build/anther_partition/` |
| `make top-place` | top from the partition's views to a placed database in `build/anther_mmu/` |
| `make partition-final partition-views` | partition from RTL to GDS, SPEF and views in `build/anther_partition/` |
| `make top-final` | top from the partition's views to the routed database, GDS, netlist and SPEF in `build/anther_mmu/final/` |
| `make checks` | the own checks: scan shift, four-state reset, flat timing, targets (`make check-selftest` plants a fault in each) |
| `make signoff` | both levels built to GDS, frozen, after the all-layer late change and after the metal-only one; the sign-off command with `--release` on all six configurations (partition, block, ECO'd partition and block, metal-only partition and block), then the own checks and flat timing with each ECO'd partition |
| `make eco-tree` | a copy of the frozen sources with the late change's patches in `eco/` applied, in `build/eco_tree/` |
| `make eco-bench` | the bench of both levels on that copy |
| `make eco-mutants eco-coverage` | mutants and coverage of the top's configuration on that copy |
| `make eco-partition` | the late change as a scripted ECO on a copy of the routed partition, in `build/eco_partition/` |
| `make eco-partition-signoff` | the ECO'd partition's views and `signoff/anther_partition_eco.toml`, with the bench and gate simulation on the patched copy |
| `make eco-partition-selftest` | each of the ECO's own checks fed a bad input, which it must fail |
| `make eco-block` | the frozen block's routed database with the ECO'd partition's views and GDS, in `build/eco_mmu/` |
| `make eco-block-signoff` | `signoff/anther_mmu_eco.toml`, with a `[frozen]` table against the frozen block, and the bench and gate simulation on the patched copy |
| `make check-flat-timing-eco` | flat timing of the block with the ECO'd partition, with the port budget table |
| `make eco-metal` | the late change on metal only: spare cells rewired on a copy of the routed partition, no cell added, removed, resized or moved, in `build/metal_partition/` |
| `make eco-metal-signoff` | the metal-only partition's views and `signoff/anther_partition_metal.toml` (base layers frozen), with the bench and gate simulation on the patched copy |
| `make eco-metal-plan eco-metal-selftest` | the metal-only plan traced again and compared with the committed one; each of its own checks fed a bad input |
| `make eco-metal-timing` | load, transition and slack of every net that the metal-only plan touches, frozen and after, at SS and FF |
| `make eco-metal-block eco-metal-block-signoff` | the frozen block's routed database with the metal-only partition's views and GDS, in `build/metal_mmu/`, and `signoff/anther_mmu_metal.toml` |
| `make check-flat-timing-metal` | flat timing of the block with the metal-only partition |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels, frozen, after the all-layer late change, after the metal-only one and of the 1100 MHz grade, in `build/handoff/frozen/`, `build/handoff/eco/`, `build/handoff/metal/` and `build/handoff/1100/` |
| `make grade-gap` | release 1.1's layouts timed at 0.909 ns by class: partition alone, top alone on the partition's view, both flat |
| `make grade-partition grade-top` | the 1100 MHz grade's partition and top from synthesis to GDS and views, in `build/anther_partition_1100/` and `build/anther_mmu_1100/` |
| `make grade-signoff-partition grade-signoff-top` | `signoff/anther_partition_1100.toml` and `signoff/anther_mmu_1100.toml` with `--release`, and the bench and gate simulation at 0.909 ns on the grade tree |
| `make grade-checks grade-classes` | the own checks on the grade (scan shift, four-state reset, targets, flat timing at 0.909 ns), and the gap's classes on the grade's sign-off |
| `make signoff-1100` | release 1.2: the frozen levels and the grade to GDS from an empty build folder, both grade configurations with `--release`, the own checks and flat timing |

`build/` should be a link to a folder outside the checkout. Stages follow
the content of their inputs, so a kept `build/` is reused by a fresh
checkout.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and timing of both levels.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review and how each finding is
  covered.
- `runs/`: the table of runs and a record of each run that decided
  something.
