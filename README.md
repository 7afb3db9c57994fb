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
with its four mirrored partitions (run route-top-eco-rounds, before the ECO). Standard cells
grey, SRAMs and partitions blue, spare cells red, withheld M6 bands light
blue.*

## Targets and results

The design is **not signed off**. Both levels were last rebuilt from an
empty build folder (run route-top-eco-rounds). The partition gives
SIGNOFF PASS with the figures of run partition-ties. The top is routed to
GDS with no global-route overflow and no router violation, and its
sign-off run on the routed database passes every check but slack and
electrical: setup misses by 155.1 ps at SS on far-row port and
register-bus paths, hold by 7.3 ps at FF, and 172 pins break the slew
limit. The first round of the post-route ECO stage repairs all of that
on its own figures (setup +5.2 ps, hold +10.2 ps, 2 slews), but its
incremental detailed route did not converge within its passes, so no ECO
result has been signed off. The table gives each target of the
specification against the latest measured figure and the run that made
it (records in `runs/`).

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
| Top global route | no overflow | 0 | route-top-eco-rounds |
| Top detailed route | no violation | 0 | route-top-eco-rounds |
| Top setup at SS and hold at FF | slack at least 0 | -155.1 and -7.3 ps routed (fail) | route-top-eco-rounds |
| Top slew | 320 ps at the slow corner | 172 pins over, worst 962 ps (fail) | route-top-eco-rounds |
| Top static IR drop | 2.0% | 1.42% (estimate) | route-top-eco-rounds |
| Top clock slew and port skew | 60 ps at TT, 50 ps | pass | route-top-eco-rounds |
| SLVT share | at most 28% of cells at each level | 11.9% partition, 11.7% top | route-top-eco-rounds |
| Spine and channel width | at most 12 um | 11.988 and 11.832 um | route-top-rehearsal |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20; partition 29/30, 20/20 | route-top-eco-rounds |
| Coverage | 90% of lines and branches | 99.6% and 98.6% | partition-ties |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top OPEN, slack and electrical open | route-top-eco-rounds |
| CI time | about 20 minutes | 13 min 35 s from a fresh clone (make test, with another run on the machine) | .ci/run |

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

Open, each with its row in `signoff/pending`: the top's slack and slews,
which the post-route ECO stage is meant to close in two rounds: the first
round's repair closes them on its own figures, but its incremental
detailed route, in passes of 15 iterations that hand the nets of
leftover markers back, fell from 19,304 violations to 193 in its first
pass and did not converge in the passes after it; the second round has
not run. Flat timing across both levels reads the top's own misses
(setup -137.2 ps at SS on a far-row ingress port register, hold -7.3 ps
at FF from the AXI4-Lite slave to the bridge). The own check of the
top's insertion fails the `axi_clk` tree at FF, 66 ps earlier than its
target, while the tree builder balanced it to the `clk` registers
within 6 ps on placement estimates.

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
