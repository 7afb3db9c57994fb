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
A faster speed grade, 1100 MHz (core clock 0.909 ns, AXI4-Lite clock
1.818 ns), is built from the same RTL on the same outline and pins, as
its own pair of levels `anther_partition_1100` and `anther_mmu_1100`.

<img src="doc/images/partition_routed_2_0.png" width="200" alt="Routed partition"> <img src="doc/images/top_routed_2_3.png" width="200" alt="Routed block top">

*Left: routed partition at 1000 MHz, built in release 2.0 (release 2.3
built it again with the same sign-off figures). Right: routed block top at 1000 MHz of
release 2.3 with its four mirrored partitions and the planned repeaters
in the spine and the channel (run signoff-release-2.3). Standard cells
grey, SRAMs and partitions blue, clock cells green, spare cells red,
withheld M6 bands light blue, pins orange. Generated from the final
databases by `scripts/layout_dump.tcl` and `scripts/layout_picture.py`.*

## Targets and results

The design is not signed off. The project's own target check fails on
the partition's starting utilization at both speeds (54.8% against
53 +- 1%; row `targets-partition` of `signoff/pending`, with its cause).

Release 2.3 (record signoff-release-2.3) is built from an empty build
folder by `make signoff`'s targets. Its top routing keeps M3 off the
track beside each partition's spine side where a V2 would end M2 inside
the spacing of the partition's obstruction, and a routed ECO round's
incremental reroute hands back the nets near its markers before it
reroutes every signal net; violations that its last pass leaves stay in
the written database for the final stage and sign-off to judge, so the
flow no longer stops in that round (Anther-MMU Specification, section
5.6). `make signoff` builds and signs off the four levels that
`runs/signoff.csv` records, at both speeds. This release ran its build
one target at a time in one clone; over that build, `make -j4 signoff`
then ran as one command to its end in 1 h 08 min, the four sign-offs
exiting 0 and both own-check steps 2, on the partition's utilization
alone. From an empty build folder at `653312e`, the 1000 MHz half
(`make signoff-checks-1000`) ran to its end in 4 h 37 min with the same
step results and every recorded figure equal (record
signoff-release-2.3):

- Both partitions came out equal to release 2.1's and give SIGNOFF PASS
  with `--release` (30 checks each; 1000 MHz: setup +7.3 ps at SS, hold
  +6.3 and +5.3 ps at SS and FF, port skew 32.7 ps; 1100 MHz: setup
  +11.2 ps, hold +18.2 and +6.3 ps, port skew 34.2 ps).
- The 1000 MHz block routed clean: its first routed round's full reroute
  ended with three M6 and M7 shorts over `u_part_sw`, and the second
  round's first pass rerouted 33 nets with no violation. The block gives
  SIGNOFF PASS with `--release` at `190eb9a` (31 checks; setup +21.8 ps
  at SS, hold +5.4 and +5.0 ps at SS and FF, port skew 18.3 ps, clock
  slew 32.9 ps, static drop 1.005%, 308.63 mW, `[frozen]` 0 changes).
  The target check passes both its trees (`clk` -10 and -19 ps, `axi_clk`
  +11 and -23 ps from the target at SS and FF).
- The 1100 MHz grade's block routed clean: its first routed round's full
  reroute ended with three M6 and M7 shorts and V6 cut spacings over the
  partitions beside the spine, its second round's first pass rerouted
  26 nets with no violation, and its fourth rerouted two nets clean. It
  gives SIGNOFF PASS with `--release` at `9287c3e` (31 checks; setup
  +11.6 ps at SS, hold +6.7 and +7.6 ps at SS and FF, port skew 25.9 ps,
  static drop 1.103%, 339.03 mW, `[frozen]` 0 changes against the
  1000 MHz levels), with the grade tree's bench and gate simulation
  passing, and the target check passes both its trees (`clk` +5 and
  -11 ps, `axi_clk` +25 and -16 ps).

Release 2.2 sized both delay chains of the top's tree stage against the
balance target on the target check's own measure (Specification, section
4.5; commit `e0cf875`), and release 2.1 is release 2.0 with one more
repair of the RTL, in the spine: the rebuilt upper pool-count bits clear
across a core reset of one edge (Anther-MMU Interface, sections 3.3 and
3.5). Their layouts and figures stand in records signoff-release-2.1 and
signoff-release-2.2; the levels that this commit delivers are release
2.3's. At both speeds, scan shift passes through every chain of both
levels on the netlists that sign-off wrote (4 chains of 3,134 flops, 20
chains of 14,470 flops), the four-state reset simulation passes, and flat
timing across both levels passes (1000 MHz: setup +9.4 ps at SS, hold
+5.4 ps at SS and +5.0 ps at FF; 1100 MHz: setup +11.2 ps, hold +6.7 and
+5.4 ps).

The repairs, each with a bench test that fails on the RTL before it and
passes after (Anther-MMU Interface, the sections named):

| Fault | Repair | Test |
|---|---|---|
| A register reset of one `axi_clk` edge let the abandoned access's response out after it (3.3) | the slave's handshake state also takes the `axi_rst_n` pin | `axi_reset_response` |
| `ing_ready` and `rel_ready` stayed high after edge e+1 of a core reset, so a transfer at e+2 was lost (3.3) | the readies take the reset from the entry register, low after e+1 | `core_reset_ready` |
| An `XON_OFFSET` write could clear a set PFC for one edge (5.2) | MIN and the offset registered beside MIN less the offset | `xon_offset_write` |
| 18-bit counts saturated under legal traffic and admission went on against them (5.5) | counts and thresholds 20 bits, pool totals 22 bits; the 18 `pool_count` pins per pool stay and the spine rebuilds the upper bits | `wide_counts` |
| A lossless descriptor was dropped at the edge at which a falling XOFF passed its count (5.3) | the decision takes the PFC state and ceiling after its own edge | `xoff_fall` |
| A core reset of one edge left the spine's rebuilt upper pool-count bits from before it in the totals, so `OVERCOMMIT` and `POOL_PEAK` took a total that no count after the reset had (3.3, 3.5) | the rebuilt bits take their reset from the core reset's third delay register, one edge ahead of the peak and `OVERCOMMIT` registers' | `reset_totals` |

The scan shift check now runs on the netlists that sign-off writes from
the final databases of every level it signs off, after the tree, repair,
routing and every ECO round, in place of the databases written at chain
stitching.

Releases are named by commit; the repository holds no tag.

| Release | Commit | Run | What it holds |
|---|---|---|---|
| frozen | `f6b671b` | signoff-frozen (2 h 0 min) | partition and block at 1000 MHz, two configurations |
| 1.0 | `c948d04` | signoff-release (2 h 40 min) | frozen levels and the all-layer late change: four configurations |
| 1.1 | `417dbc6` | signoff-release-1.1 (3 h 17 min, two jobs) | 1.0 and the metal-only late change: six configurations |
| 1.1, again | `771b998` | signoff-rerun-1.1 (2 h 55 min, two jobs) | the same six configurations after a comment of one of them changed; every figure as in 1.1 |
| 1.2 | `125ceef` | signoff-release-1.2 (2 h 28 min from empty at `08fb4a8`, then 29 min 45 s at `125ceef`, three jobs) | the 1100 MHz grade: two configurations, both SIGNOFF PASS with `--release` in the second run |
| 2.0 | `adb0b06` | signoff-release-2.0 | the repaired design: at 1000 MHz the partition and block SIGNOFF PASS with `--release` at `c59a70e` and again at `adb0b06`; at 1100 MHz the partition (also at `2737956`) and the block at `adb0b06` |
| 2.1 | `c55ecb5` | signoff-release-2.1 | 2.0 with the pool totals' reset mended, both tops laid out again, the partitions kept; all four levels SIGNOFF PASS with `--release` (partitions at `dc4218f`), the 1000 MHz levels with `[frozen]` against the frozen release |
| 2.2 | `80a748c` | signoff-release-2.2 | 2.1 with the top's delay chains sized against the balance target; the 1100 MHz top laid out again and SIGNOFF PASS with `--release` at `80a748c`; the 1000 MHz top's relayout stopped in its second routed round, so the 1000 MHz levels stay release 2.1's |
| 2.3 | `190eb9a` | signoff-release-2.3 | every level from an empty build folder, with the top's router kept off the M3 tracks beside the partitions' sides and a third reroute pass in the routed ECO rounds; both partitions (at `27a95bd`) and the 1000 MHz block SIGNOFF PASS with `--release`, the 1000 MHz levels with `[frozen]` against the frozen release; the 1100 MHz block SIGNOFF PASS with `--release` at `9287c3e` |

The ECO forms of the late change (releases 1.0 and 1.1) are no longer
built, because the design carries the change from synthesis. Their
makefiles, scripts, plans and patches stay in `eco/`, and their test
inputs in `tests/cases/` (`eco_*`), outside the build and CI. Their four
sign-off configurations (`anther_partition_eco`, `anther_mmu_eco`,
`anther_partition_metal`, `anther_mmu_metal`) and recorded figures are
not in this tree, since they sign off release 1.1's design, whose bench
lacks the repairs below: they stand at commit `771b998` and run with
`make signoff` there. `runs/signoff.csv` records the four configurations
that `make signoff` signs off here. Releases 2.1 and 2.2 take no further
ECO script or patch out of the build: the grade top's third and fourth
routed rounds still run, and on the grade tops of both releases they
found nothing to repair. `make grade-gap` reads release 1.1's sign-off
folders and likewise needs a build of that commit.

The table gives each target of the specification against the latest
measured figure and the run that made it (records in `runs/`). Figures
of run signoff-release-2.3 are of release 2.3 at 1000 MHz, whose
partition equals release 2.0's layout in every sign-off figure, and rows
that name run signoff-release-2.1 give the same partition's figures;
rows that name an older run were not measured again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per partition | 2.0 descriptors and 2.0 releases per cycle | 2.0 and 2.0 | partition-ties (bench) |
| Latency, north pin to south pin | at most 10 cycles | 8 cycles | bench |
| Shared free-space lag | at most 6 cycles | 6 cycles | bench (+test=overshoot) |
| Partition cells at first synthesis | nearest 24,000 (LOSSLESS_TAGS 2 to 6) | 21,468 at LOSSLESS_TAGS = 2 (24,851 on the repaired RTL) | synth-partition-first, signoff-release-2.0 |
| Partition starting utilization | 53% | 54.8%, misses the target check's 53 +- 1 (outline kept from RTL freeze) | signoff-release-2.3 (target check) |
| Partition aspect | about 1.6 | 1.58 (100.224 x 158.220 um, 15,857 um2 against 16,100) | partition-aspect |
| Partition setup at SS, with OCV and uncertainty | slack at least 0 | +7.3 ps | signoff-release-2.3 |
| Partition hold at SS and FF | slack at least 0 | +6.3 and +5.3 ps | signoff-release-2.3 |
| Partition clock insertion at SS | 300 ps budget | 195 to 285 ps, skew 90 ps | signoff-release-2.1 (target check) |
| Partition static IR drop | 1.0% | 0.380% (estimate) | signoff-release-2.3 |
| Partition DRC, LVS, routing, equivalence | clean | clean | signoff-release-2.3 |
| Outline, pins and pin order against the frozen release | unchanged | 0 changes at the partition and at the block | signoff-release-2.3 |
| Block outline | at most 75,000 um2 | 212.436 x 345.870 um, 73,475 um2 | signoff-release-2.3 |
| Top global route | no overflow | 0 | signoff-release-2.3 |
| Top detailed route | no violation | none: routing stage clean at its third iteration; the first ECO round's full reroute left three M6 and M7 shorts, which the second round's incremental reroute cleared in its first pass (M3 kept off the tracks beside the partitions' sides) | signoff-release-2.3 |
| Top setup at SS | slack at least 0 | +21.8 ps | signoff-release-2.3 |
| Top hold at SS and FF | slack at least 0 | +5.4 and +5.0 ps | signoff-release-2.3 |
| Top slew | 320 ps at the slow corner | none over (sign-off's electrical check) | signoff-release-2.3 |
| Top static IR drop | 2.0% | 1.005% (estimate) | signoff-release-2.3 |
| Top clock slew and port skew | 60 ps at TT, 50 ps | 32.9 ps, 18.3 ps | signoff-release-2.3 |
| Clock targets (`clk`, `axi_clk` mean within 30 ps of the partitions' insertion) | SS and FF | clk -10 and -19 ps, axi_clk +11 and -23 ps (1000 MHz block) | signoff-release-2.3 (target check) |
| Flat timing across both levels | slack at least 0 | setup +9.4 ps (SS), hold +5.4 ps (SS) and +5.0 ps (FF); 1100 MHz: +11.2, +6.7 and +5.4 ps | signoff-release-2.3 |
| SLVT share | at most 28% of cells at each level | 13.1% partition, 10.0% top | signoff-release-2.3 (target check) |
| Spine and channel width | at most 12 um | 11.99 and 11.89 um | signoff-release-2.3 |
| Mutants | 26 of 30 and 14 of 20 | top 30/30, 20/20; partition 29/30, 20/20 | signoff-release-2.3 |
| Coverage | 90% of lines and branches | 100% and 99.5% (top) | signoff-release-2.1 |
| Sign-off | SIGNOFF PASS at each level | PASS with `--release` at all four levels (release 2.3); the design is not signed off while the target check fails | signoff-release-2.3 |
| Late-change ECO on the routed partition | SIGNOFF PASS of its own configuration | PASS, 30 checks (signoff-release-1.1); 46 spares, 49 new cells, 0 moved, 214 nets rerouted | late-change-eco, signoff-release-1.1 |
| Late-change ECO, release run | SIGNOFF PASS of every configuration | four PASS with `--release` (1.0), six PASS with `--release` (1.1) | signoff-release, signoff-release-1.1 |
| Block on the ECO'd partition | SIGNOFF PASS of its own configuration, top unchanged | PASS, 31 checks (signoff-release-1.1); `[frozen]` 0 cells and 0 nets changed | late-change-block, signoff-release-1.1 |
| Flat timing after the late change | slack at least 0 | setup +9.1 ps (SS), hold +16.5 ps (SS) and +6.4 ps (FF) | signoff-release |
| Late change on metal only | SIGNOFF PASS of its own configuration, base layers frozen | PASS, 30 checks (signoff-release-1.1); 26 spares, 0 cells added, removed, resized or moved, 71 nets rerouted; setup +14.8 ps (SS), hold +6.0 ps (FF) | late-change-metal, signoff-release-1.1 |
| Block on the metal-only partition | SIGNOFF PASS of its own configuration, top unchanged | PASS, 31 checks (signoff-release-1.1); `[frozen]` 0 changes on outline, pins, placement and M1 to M9 | late-change-metal, signoff-release-1.1 |
| Flat timing with the metal-only partition | slack at least 0 | setup +9.1 ps (SS), hold +16.5 ps (SS) and +6.0 ps (FF) | flat-timing-metal |
| CI time | about 20 minutes | make test 838 s in a fresh clone with an empty build folder and HOME, at `653312e` | .ci/run |

## Speed grade 1100 MHz

The grade is built from the design's RTL at 0.909 ns, on the partition
and block outlines, pins and pin order of the 1000 MHz levels
(Anther-MMU Specification, section 9). Its sources are a copy of the
project's, the grade tree, with the patches and constraints of
`grade_1100/` applied: the periods of the design descriptions, ABC's
target for the top, the grade's constraints, slew repair in the first
global-route round only, a third routed round on the top that swaps
flavours alone, and a fourth that reads the constraints again over the
routed parasitics, puts repeaters on long routed wires and repairs hold. Release 1.2 (commit `125ceef`, record
signoff-release-1.2) gave SIGNOFF PASS with `--release` at both levels
on the RTL before the repairs; its figures are in records partition-1100
and top-1100. Release 2.1 builds the grade on the repaired RTL, and its
partition gives SIGNOFF PASS with `--release` (record
signoff-release-2.1). Release 2.2 lays the grade's top out again from
the mended tree stage, and it gives SIGNOFF PASS with `--release`
(record signoff-release-2.2); its third and fourth rounds found nothing
to repair and passed the database on unchanged. The grade's route patch buffers scan enable pins
that miss hold, runs the detailed router's first pass to 40 iterations,
obstructs the slivers between stacked SRAMs for the detailed router, and
reroutes the nets round each marker. Its ECO patch moves late port
registers to a neighbouring leaf of the same tree, times the nets that
repair changes on placement estimates under the routed parasitics, puts
a repeater on long routed wires that miss slew or delay a setup miss,
and repairs setup without removing buffers.

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL of
both levels with the late change and the six repairs; the testbench and
reference model with a failing-then-passing test for each repair, the
mutants (30 of 30 and 20 of 20) and coverage (100% of lines, 99.5% of
branches) on the repaired RTL; constraints by mode and level; the tree
stage's sizing of both delay chains against the balance target; a flow
that builds every level from an empty build folder and runs the sign-off
command and the own checks on all four levels (`make signoff`); release
2.3's four levels, each SIGNOFF PASS with `--release`, the 1000 MHz levels' outline, pins and pin order
compared with the frozen release's layouts, and at both speeds scan
shift through every chain, the four-state reset simulation and flat timing
across both levels passing (record signoff-release-2.3). The hand-off
was last written and checked for releases 2.1 and 2.2 (record
signoff-release-2.2), not for release 2.3's levels.

The design is not signed off: the own target check fails on the
partition's starting utilization. `signoff/pending` lists that miss.

Open, or known to miss:

- The starting utilization of the partition is 54.8% on the repaired
  netlist (24,851 cells at synthesis), at the outline fixed at RTL freeze
  from the first synthesis at 53%. The own target check holds it to 53%
  within 1 point and fails at both speeds (row `targets-partition`). The
  outline is kept, as the block's floorplan and the partition's pins
  require.
- Balanced on the target check's measure, whose clock wires have the
  platform's 51 ohm/um, the `axi_clk` registers arrive after the `clk`
  registers in sign-off: by 45 ps at SS and 34 ps at FF in the 1000 MHz
  block of release 2.3, and by 38 and 28 ps in its 1100 MHz block (21
  and 16 ps in release 2.1's 1100 MHz block). Hold on the paths into the
  `axi_clk` registers takes more buffers (393 and 239 at global route,
  against 165 and 144 in release 2.1). The tree stage sizes the chains
  before timing repair, which moved the `axi_clk` mean 8 to 12 ps later;
  the 1100 MHz block's SS offset ends 5 ps inside the window.
- Release 2.3's levels were built from an empty build folder in one
  clone, not at one commit: the partitions and the frozen release's
  layouts at `3aca484`, the tops from synthesis at `27a95bd` and from their
  second routed round at `190eb9a`. Every stage ran with the content of
  its inputs at this commit (record signoff-release-2.3), except that
  the frozen block's GDS merged this tree's partition GDS, not the
  frozen partition's, as `make frozen-layouts` did before `4c25552`
  (the `[frozen]` tables read its final database, which does not
  depend on it). The 1000 MHz levels were built again from an empty
  build folder at `653312e` alone, with every recorded figure equal;
  `make signoff` has not been run from an empty build folder to its
  end, since its 1100 MHz half was not run that way. The
  partitions gave SIGNOFF PASS at `27a95bd`, the 1000 MHz block at
  `190eb9a` and the 1100 MHz block at `9287c3e`; the commits between
  change the specification, the records, the pending list, this file
  and the blocks' figures in `runs/signoff.csv`.
- The top's routed ECO rounds before the grade's fourth read the
  constraints before the routed parasitics, so their port budgets count
  from another register than sign-off's; at 1100 MHz an input's hold read
  +10.2 ps there and -0.3 ps in sign-off in release 2.0, which the
  fourth round repaired. The 1000 MHz top has no such round, and it
  signs off with hold +5.4 and +5.0 ps at SS and FF in release 2.3.
- The repairs' test `wide_counts` checks the first case of the
  18-bit-count fault against the overshoot bound (at most 712,240 cells
  in a pool of 700,000) rather than a free space of 0: under the
  Interface's rules with eight ports charging one lossy pool at ALPHA 0,
  admission closes at about 624,750 cells with about 75,000 free.
- The branch of a dropped charge meeting an underflowing release of the
  same group counter at one edge is not covered by any test.
- The replacement case of review row 28 (a paused group can refill a full
  lossy pool up to its ceiling) waits for an architecture decision, as
  the review table says.
- Review row 37 (the record SRAMs' read in the 1100 MHz grade lost 86 ps
  against release 1.1 without a traced cause) stays partly open.
- Of the top's clock buffers, 20 of 265 in the 1000 MHz block and 21 of
  268 in the 1100 MHz block are SL, against the L that the specification
  gives clock buffers (section 7.1): the stages of the `axi_clk` delay
  chain (19 and 20), which section 4.5 builds in SL on purpose, and one
  `clk` root wire buffer (`wire10775`, `wire10815`), which has no stated
  reason (read on the final databases of run signoff-release-2.3).
- The tree stage's log labels a candidate chain with one more stage by
  a trailing `1` after the cell name, where `+1` was meant.

In the functional mode the setup of paths from the scan inputs is not
timed (Anther-MMU Specification, section 4.4): `scan_en` is 0 there, and
the bench drives the scan inputs with a pseudo-random pattern in every
test. Sign-off lists these inputs as a test-only crossing.

## RTL freeze

The RTL was frozen at the commit that registered `enq_admit` and the AXI
response code with reset. Every later RTL change needs a reason from a
report, a review or a failing test, given in its commit message: the
late change, the five repairs of release 2.0 and the repair of release
2.1, each with its failing test.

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
| `make frozen-layouts` | the frozen release's partition and block (commit `f6b671b`, from the repository's history) built to their final databases in `build/frozen/`, for the `[frozen]` tables of both 1000 MHz configurations |
| `make -j4 signoff` | all four levels built to GDS (partition and block at 1000 MHz and in the 1100 MHz grade) and the frozen release's layouts, the sign-off command with `--release` on `anther_partition`, `anther_mmu`, `anther_partition_1100` and `anther_mmu_1100` (the grade's with the bench and gate simulation from the grade tree), then the own checks of both speeds; each step writes its exit status to `build/signoff/status`, every step runs, and the target prints each step's status and fails if any failed |
| `make checks` | the own checks: scan shift through every chain on the netlists that sign-off wrote, four-state reset, flat timing, targets (`make check-selftest` plants a fault in each) |
| `make grade-partition grade-top` | the 1100 MHz grade's partition and top from synthesis to GDS and views, in `build/anther_partition_1100/` and `build/anther_mmu_1100/`, from the grade tree (`build/grade_1100/tree`: the sources with the patches and constraints of `grade_1100/`) |
| `make grade-signoff-partition grade-signoff-top` | `signoff/anther_partition_1100.toml` and `signoff/anther_mmu_1100.toml` with `--release`, and the bench and gate simulation at 0.909 ns from the grade tree |
| `make grade-checks` | the own checks on the grade, with flat timing at 0.909 ns |
| `make signoff-1100` | the 1000 MHz levels (the start of each grade configuration's `[frozen]` table) and the grade to GDS, both grade configurations with `--release`, the own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels at 1000 and 1100 MHz, in `build/handoff/1000/` and `build/handoff/1100/` |
| `make grade-classes` | the grade's sign-off timed at 0.909 ns by class (partition alone, top alone on the partition's view, both flat) |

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
