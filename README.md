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

<img src="doc/images/partition_placed.png" width="220" alt="Placed partition">

*Placed partition (run place-partition-l2): standard cells grey, SRAMs
blue, spare cells red, withheld M6 bands light blue.*

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against the latest measured figure and the run that made
it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | bench (+test=workload) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 | synth-partition-first |
| Partition starting utilization | 53% | 52.8% | place-partition-l2 |
| Partition aspect | about 1.6 | 1.88 (missed, SRAM columns set the height) | place-partition-l2 |
| Partition placed WNS at SS | within about 5% of 1.0 ns | +45.6 ps, TNS 0 | place-partition-l2 |
| Top placed WNS at SS | within about 5% of 1.0 ns | +77.6 ps, TNS 0 (at LOSSLESS_TAGS = 4) | place-top-first |
| SLVT share | at most 28% of cells at each level | 15.1% partition, 9.9% top (placed) | place-partition-l2, place-top-first |
| Spine and channel width | at most 12 um | 11.988 and 11.904 um | place-top-first |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 19/20; partition 29/30, 20/20 | mutants-second |
| Coverage | 90% of lines and branches | 99.7% and 98.9% | mutants-second |
| Sign-off at each level | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels; the testbench and reference model, passing all nine runs at
both levels with the mutants and coverage bars met; constraints by mode
and level; the partition and top flows through placement with the
floorplan check.

Open: scan stitching, clock trees, routing, GDS and the full sign-off of
both levels, flat timing across the levels and the own checks that stand
beside sign-off. Every open sign-off item is listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout. Nothing else is installed.

## Use

| Command | What it does |
|---|---|
| `make test` | the tests of every landing: bench at both levels, mutants, the partition flow through placement, the floorplan check and its self-test, `signoff run --early` at both levels (`.ci/run` calls it) |
| `make partition-place` | partition from RTL to a placed database in `build/anther_partition/` |
| `make top-place` | top from the partition's views to a placed database in `build/anther_mmu/` |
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
