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
channel (run route-top-repeaters). Standard cells grey, SRAMs and
partitions blue, clock cells green, spare cells red, withheld M6 bands
light blue, pins orange.*

## Targets and results

The design is **not signed off**. One `make signoff` in a fresh clone
(run route-top-repeaters) built both levels to GDS. The partition gives
SIGNOFF PASS with 29 checks. The top fails two checks: six pins over the
320 ps slew limit at SS and a static drop of 2.12% (VDD) and 2.18% (VSS)
against its 2.0% share. Every other check of the top passes, among them
setup, hold, routing, LVS and DRC. The top now routes on the partition of
aspect 1.58 because every port path of the far row has one planned
repeater in the channel, at its block pin's x, in place of the repair's
buffers that stacked in the spine (record route-top-repeaters). The table
gives each target of the specification against the latest measured
figure and the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | partition-ties (bench) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.6% | partition-aspect |
| Partition aspect | about 1.6 | 1.58 (100.224 x 158.220 um, 15,857 um2 against 16,100) | partition-aspect |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | +15.0 ps | partition-aspect, route-top-repeaters |
| Partition hold at SS and FF | slack at least 0 | +20.6 and +6.0 ps | partition-aspect |
| Partition clock insertion at SS | 300 ps budget | 192 to 227 ps, register skew 35 ps | partition-aspect |
| Partition static IR drop | 1.0% | 0.380% (estimate) | partition-aspect |
| Partition DRC, LVS, routing, equivalence | clean | clean | route-top-repeaters |
| Block outline | at most 75,000 um2 | 212.436 x 345.870 um, 73,475 um2 | route-top-repeaters |
| Top global route | no overflow | 0 after 21 iterations (3 min 52 s) | route-top-repeaters |
| Top detailed route | no violation | none (ECO round's full reroute) | route-top-repeaters |
| Top setup at SS and hold at FF | slack at least 0 | +14.3 and +3.1 ps | route-top-repeaters |
| Top slew | 320 ps at the slow corner | 6 pins over, worst 404.8 ps (fail) | route-top-repeaters |
| Top static IR drop | 2.0% | 2.12% VDD, 2.18% VSS (estimate, fail) | route-top-repeaters |
| Top clock slew and port skew | 60 ps at TT, 50 ps | pass | route-top-repeaters |
| SLVT share | at most 28% of cells at each level | 11.6% partition, 10.3% top | partition-aspect, route-top-repeaters |
| Spine and channel width | at most 12 um | 11.988 and 11.892 um | route-top-repeaters |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20; partition 29/30, 20/20 | route-top-repeaters (top), partition-ties (partition) |
| Coverage | 90% of lines and branches | 99.6% and 98.6% | partition-ties |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top fails electrical (slews) and ir | route-top-repeaters |
| CI time | about 20 minutes | 12 min 9 s from a fresh clone with an empty HOME (make test 730 s) | .ci/run |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model, passing all ten runs at
both levels with the mutants and coverage bars met (no surviving control
mutant at either level); constraints by mode and level; the partition
from RTL to GDS and views, signed off; the top through scan, clock tree,
global and detailed routing, post-route ECO, GDS and extraction, passing
sign-off's slack, routing, LVS, DRC, structure, equivalence, crossings,
exceptions, clocks, grid, levels, power and function checks; the own
checks for scan shift (4 partition chains and all 20 chains of the top)
and four-state reset (RTL and netlists).

Open, each with its row in `signoff/pending`:

- Top slews. Six pins at SS: a port net of 139 um that placement left
  between the block pin and its port buffer (404.8 ps), and planned
  repeater nets of 170 to 190 um that the ECO round's full reroute moved
  off M7 after its repair had read them under the limit (up to 360.6
  ps).
- Top static drop, 2.12% (VDD) and 2.18% (VSS) against the 2.0% share,
  at the middle of the partitions, with their signed-off power.
- Flat timing across both levels meets setup (+14.3 ps at SS) and misses
  hold at FF by 0.9 ps at one endpoint (a partition's `enq_desc`
  register into the south port register).
- The own insertion check fails `axi_clk` at FF (57 ps before its
  target); `clk` at both corners and `axi_clk` at SS pass.

The block is therefore not frozen, and the late change is specified and
written as patches in `eco/` (bench passing on the patched copy), but not
yet applied to a routed partition. Its review left rows 25 to 30 of
`doc/design_review.rst` open.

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
| `make eco-tree` | a copy of the frozen sources with the late change's patches in `eco/` applied, in `build/eco_tree/` |
| `make eco-bench` | the bench of both levels on that copy |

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
