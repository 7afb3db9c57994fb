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

*Left: routed partition (run partition-ties). Right: routed block top
with its four mirrored partitions after its first ECO round (run
route-top-eco-full). Standard cells grey, SRAMs and partitions blue,
spare cells red, withheld M6 bands light blue.*

## Targets and results

The design is **not signed off**. Both levels were last rebuilt from an
empty build folder in run route-top-eco-rounds; the top's post-route ECO
was run again in run route-top-eco-full. The partition gives SIGNOFF PASS
with the figures of run partition-ties. The top is routed to GDS, with no
router violation after its first ECO round, which reroutes the whole
block, and its sign-off passes every check but slack and electrical:
setup misses by 180.5 ps at SS on port paths that cross the block's
height and on the register bus, enqueue outputs by 137.9 ps, hold by
3.5 ps at FF on one path, and 101 pins break the slew limit. The round's
repair met timing on its own estimates, but the rerouted port nets came
out longer; the second round's incremental route did not converge and is
kept outside the flow (`make top-eco-second`). The table gives each
target of the specification against the latest measured figure and the
run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | partition-ties (bench) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.1% | route-partition |
| Partition aspect | about 1.6 | 1.84 (missed, the SRAM columns set the height) | route-partition |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | +14.8 ps | partition-ties |
| Partition hold at SS and FF | slack at least 0 | +14.2 and +2.1 ps | partition-ties |
| Partition clock insertion at SS | 300 ps budget | 191 to 269 ps, register skew 42 ps | partition-ties |
| Partition static IR drop | 1.0% | 0.477% (estimate) | partition-ties |
| Partition DRC, LVS, routing, equivalence | clean | clean | partition-ties |
| Top global route | no overflow | 0 in the routing stage (route-top-eco-rounds); 11 gcells on M6, one track over each, left to the detailed router in the ECO reroute | route-top-eco-full |
| Top detailed route | no violation | 0 | route-top-eco-full |
| Top setup at SS and hold at FF | slack at least 0 | -180.5 and -3.5 ps after the first ECO round (fail) | route-top-eco-full |
| Top slew | 320 ps at the slow corner | 101 pins over, worst 768 ps (fail) | route-top-eco-full |
| Top static IR drop | 2.0% | 1.42% (estimate) | route-top-eco-full |
| Top clock slew and port skew | 60 ps at TT, 50 ps | pass | route-top-eco-full |
| SLVT share | at most 28% of cells at each level | 11.9% partition, 12.0% top | route-top-eco-full |
| Spine and channel width | at most 12 um | 11.988 and 11.832 um | route-top-rehearsal |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20 (route-top-eco-full); partition 29/30, 20/20 (route-top-eco-rounds) | route-top-eco-full |
| Coverage | 90% of lines and branches | 99.6% and 98.6% | partition-ties |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top OPEN, slack and electrical open | route-top-eco-full |
| CI time | about 20 minutes | 12 min 9 s from a fresh clone with an empty HOME (make test 730 s) | .ci/run |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model, passing all ten runs at
both levels with the mutants and coverage bars met (no surviving control
mutant at either level); constraints by mode and level; the partition
from RTL to GDS and views, signed off; the top through scan, clock tree,
global and detailed routing, GDS and extraction, passing sign-off's
structure, equivalence, crossings, exceptions, clocks, grid, static
drop, LVS, DRC, routing, power and function checks; the own checks for
scan shift (all 20 chains of the top) and four-state reset (RTL and
netlists).

Open, each with its row in `signoff/pending`: the top's slack and slews.
The post-route ECO stage repairs them on its own estimates and reroutes
the whole block, which ends with no router violation, but the port nets
that run the length of the block (a pin on the south edge, its register
in the north strip beside the partition that it feeds) come out longer
than estimated through the crowded spine, and a second, incremental
round does not converge; these paths need repeater room or a pipeline
stage at the pin, not another ECO round. Flat timing across both levels
reads the top's own misses (setup -159.5 ps at SS on an enqueue output,
hold -6.3 ps at SS and -4.7 ps at FF on release-port registers) and
slews up to 1,062 ps at partition input buffers that the top's sign-off
does not see through the partition views. The own check of the top's
insertion fails the `axi_clk` tree at FF, 66 ps earlier than its target:
the tree stage balanced the clocks on placement estimates, which read
the `clk` side 58 ps (SS) and 42 ps (FF) short of the extraction.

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
| `make signoff` | both levels built to GDS, the sign-off command on each, partition first, then the own checks |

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
