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

<img src="doc/images/partition_routed.png" width="200" alt="Routed partition"> <img src="doc/images/top_placed.png" width="200" alt="Placed block top">

*Left: routed partition (run route-partition). Right: placed block top
with its four mirrored partitions (run route-top-pins). Standard cells
grey, SRAMs and partitions blue, spare cells red, withheld M6 bands light
blue.*

## Targets and results

The design is **not signed off**. The partition's sign-off run fails on
three checks and the top is placed but not routed. The table gives each
target of the specification against the latest measured figure and the
run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | bench (+test=workload) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.1% | route-partition |
| Partition aspect | about 1.6 | 1.84 (missed, the SRAM columns set the height) | route-partition |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | -18.0 ps on 4 endpoints (fail) | route-partition |
| Partition hold at SS and FF | slack at least 0 | +13.7 and +3.9 ps | route-partition |
| Partition clock insertion at SS | 300 ps budget | 212 to 256 ps, skew 43.8 ps | route-partition |
| Partition static IR drop | 1.0% | VSS 1.010% (fail) | route-partition |
| Partition DRC, LVS, routing, equivalence | clean | clean | route-partition |
| Top placed WNS at SS | within about 5% of 1.0 ns | -64.1 ps | route-top-pins |
| Top global route | no overflow | 224,429 (fail) | route-top-pins |
| SLVT share | at most 28% of cells at each level | 11.4% partition, 7.5% top | route-partition, route-top-first |
| Spine and channel width | at most 12 um | 11.988 and 11.904 um | place-top-first |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 19/20; partition 29/30, 20/20 | mutants-second |
| Coverage | 90% of lines and branches | 99.7% and 98.9% | mutants-second |
| Sign-off | SIGNOFF PASS at each level | partition FAIL (slack, electrical, ir); top not routed | route-partition |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model, passing all nine runs at
both levels with the mutants and coverage bars met; constraints by mode
and level; the partition from RTL to GDS with scan chains, clock tree and
its views; the top through scan and clock tree; the own checks for scan
shift, four-state reset, flat timing and the targets that sign-off does
not measure.

Open, each with its row in `signoff/pending`: the partition's last 18 ps
of setup, two slews and 0.01% of VSS drop (a scripted ECO stage repairs
the first two and is being proven); the top's global route, which needs
the router to see M7 over the partitions and all four tracks of each
withheld M6 band open in the partition's abstract; and with it the top's
routing, GDS, sign-off and the flat timing across both levels.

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
| `make top-cts` | top through scan and clock tree (route and final stages exist but do not complete yet) |
| `make checks` | the own checks: scan shift, four-state reset, flat timing, targets (`make check-selftest` plants a fault in each) |
| `make signoff` | the full sign-off of both levels, partition first |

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
