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
channel (run signoff-clean). Standard cells grey, SRAMs and partitions
blue, clock cells green, spare cells red, withheld M6 bands light blue,
pins orange.*

## Targets and results

The design is **not signed off** and **not frozen**. One `make signoff`
in a fresh clone (run signoff-clean, continued once after the top's
clock tree and ECO scripts changed) built both levels to GDS. The
partition gives SIGNOFF PASS with 29 checks. The top passes 29 checks
and fails one: hold at SS misses by 0.45 ps at one of 4,867 endpoints,
an input port path (`rel_handle[45]`) whose only cell is its port
buffer. Slews, static drop, DRC, LVS, routing and every other check of
the top pass. Flat timing across both levels misses hold at SS by 0.5 ps
at the same endpoint and passes everything else. The clock targets,
scan shift and four-state reset checks pass. The table gives each target
of the specification against the latest measured figure and the run
that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | partition-ties (bench) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.6% | signoff-clean |
| Partition aspect | about 1.6 | 1.58 (100.224 x 158.220 um, 15,857 um2 against 16,100) | partition-aspect |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | +15.0 ps | signoff-clean |
| Partition hold at SS and FF | slack at least 0 | +20.6 and +6.0 ps | signoff-clean |
| Partition clock insertion at SS | 300 ps budget | 173 to 242 ps, skew 68 ps | signoff-clean (target check) |
| Partition static IR drop | 1.0% | 0.380% (estimate) | signoff-clean |
| Partition DRC, LVS, routing, equivalence | clean | clean | signoff-clean |
| Block outline | at most 75,000 um2 | 212.436 x 345.870 um, 73,475 um2 | signoff-clean |
| Top global route | no overflow | 0 (3 min 4 s) | route-top-rc |
| Top detailed route | no violation | none (first ECO round's full reroute, second round's incremental reroute) | signoff-clean |
| Top setup at SS | slack at least 0 | +8.9 ps | signoff-clean |
| Top hold at SS and FF | slack at least 0 | -0.45 ps at one endpoint (fail) and +3.5 ps | signoff-clean |
| Top slew | 320 ps at the slow corner | none over | signoff-clean |
| Top static IR drop | 2.0% | 0.996% VDD, 0.768% VSS (estimate) | signoff-clean |
| Top clock slew and port skew | 60 ps at TT, 50 ps | pass | signoff-clean |
| Clock targets (`clk`, `axi_clk` mean within 30 ps of the partitions' insertion) | SS and FF | clk +3 and -4 ps, axi_clk +9 and -21 ps | signoff-clean |
| Flat timing across both levels | slack at least 0 | setup +8.9 ps (SS), hold -0.5 ps (SS, fail) and +3.5 ps (FF) | signoff-clean |
| SLVT share | at most 28% of cells at each level | 11.7% partition, 10.4% top | signoff-clean |
| Spine and channel width | at most 12 um | 11.99 and 11.89 um | signoff-clean |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20; partition 29/30, 20/20 | signoff-clean |
| Coverage | 90% of lines and branches | 99.7% and 99.0% | signoff-clean |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top fails slack (hold, 0.45 ps) | signoff-clean |
| Late-change ECO on the routed partition | SIGNOFF PASS of its own configuration | PASS, 30 checks; 46 spares, 49 new cells, 0 moved, 214 nets rerouted | late-change-eco |
| CI time | about 20 minutes | 12 min 9 s from a fresh clone with an empty HOME (make test 730 s) | .ci/run |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model with the mutants and
coverage bars met; constraints by mode and level; the partition from RTL
to GDS and views, signed off; the top from its netlist to GDS, passing
every sign-off check but one; the own checks for scan shift, four-state
reset and clock targets. The top's grid now has M7 straps 5.4 um apart
over the partitions, its estimates use wire RC fitted to the routed
extraction (`scripts/rc_correlation.py`, record route-top-rc), and a
second ECO round repairs the slews that the first round's full reroute
leaves.

Open, each with its row in `signoff/pending`:

- Top hold at SS, -0.45 ps at `u_south_ports/part_rel_handle[45]`. The
  first ECO round's full reroute moved the register's clock arrival
  after its hold repair. A second round that repaired hold ended its
  incremental reroute with a short in the south strip's pin rows, so the
  fix needs a further build (record signoff-clean).
- Flat timing, the same endpoint, -0.5 ps at SS.

The block is therefore not frozen. The late change is applied beside the
frozen flow: the RTL and bench patches in `eco/` pass the bench, mutants
and coverage on a patched copy (record late-change-bench), and a scripted
ECO on the routed partition signs off with its own configuration, with
a `[frozen]` table against the routed partition (record late-change-eco).
The block has not been rebuilt on the ECO'd partition, and `make signoff`
does not yet build the ECO. `make handoff` writes the hand-off views of
both levels (record handoff).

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
| `make signoff` | both levels built to GDS, frozen and after the late change; the sign-off command with `--release` on all four configurations (partition, block, ECO'd partition, ECO'd block), then the own checks and flat timing with the ECO'd partition |
| `make eco-tree` | a copy of the frozen sources with the late change's patches in `eco/` applied, in `build/eco_tree/` |
| `make eco-bench` | the bench of both levels on that copy |
| `make eco-mutants eco-coverage` | mutants and coverage of the top's configuration on that copy |
| `make eco-partition` | the late change as a scripted ECO on a copy of the routed partition, in `build/eco_partition/` |
| `make eco-partition-signoff` | the ECO'd partition's views and `signoff/anther_partition_eco.toml`, with the bench and gate simulation on the patched copy |
| `make eco-partition-selftest` | each of the ECO's own checks fed a bad input, which it must fail |
| `make eco-block` | the frozen block's routed database with the ECO'd partition's views and GDS, in `build/eco_mmu/` |
| `make eco-block-signoff` | `signoff/anther_mmu_eco.toml`, with a `[frozen]` table against the frozen block, and the bench and gate simulation on the patched copy |
| `make check-flat-timing-eco` | flat timing of the block with the ECO'd partition, with the port budget table |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels, frozen and after the late change, in `build/handoff/frozen/` and `build/handoff/eco/` |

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
