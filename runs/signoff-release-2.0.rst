.. ==========================================================================
.. signoff-release-2.0.rst
.. Layout of the repaired RTL at 1000 and 1100 MHz, and its sign-off
.. ==========================================================================

signoff-release-2.0
===================

The run lays out the repaired RTL (the late change in the design's own
RTL and five repairs) from synthesis at 1000 MHz and at 1100 MHz, on the
outline, pins and pin order of the earlier releases, in a fresh clone
with an empty build folder. The clone was fast-forwarded at each fix
below, and each level restarted from the first stage that the fix
changed. Thread counts: partition 8 at 1000 MHz and 6 or 8 at 1100 MHz,
tops 6, sign-off 2 to 6. The record follows the runs in order; at its
end all four levels give SIGNOFF PASS with ``--release``: the 1000 MHz
partition and block at ``c59a70e`` and again at ``adb0b06``, and the
grade's partition and block at ``adb0b06`` (the partition also at
``2737956``).

Runs and fixes
--------------

============= ==============================================  ==========================================
Commit        Finding                                         Fix
============= ==============================================  ==========================================
``a7120d9``   grade partition placed at -98.9 ps (692         ``4002294``: the state that the deciding
              endpoints), from a group counter through its    edge sets is worked out for the charged
              XOFF comparator and the admit bit into the      group alone, from the forwarded count and
              pool counters                                   the group's registered XOFF and XON
``4002294``   grade partition placed at -29.0 ps (14), the    none needed at placement
              1000 MHz one at +48.3 ps
``4002294``   grade detailed route held 3 to 7 M4 and M6      ``ea2f350``: the router stops after 20
              spacing markers from its 7th to 56th            iterations and the nets of its markers are
              iteration                                       routed again, twice at most
``ea2f350``   1000 MHz partition sign-off failed ``goals``    ``f6221c7``: the outline fixed at RTL
              (``die_area_um2: 16461 (at most 16100)``),      freeze, 100.224 x 158.220 um, at both
              a 101.952 x 161.460 um die derived from 53%     speeds; starting utilization 54.8%
              of 24,851 cells
``f6221c7``   1000 MHz partition global route ended at        ``f8a148a``: slew repair in every round
              -108.5 ps: hold buffers moved by legalisation   and a last slew and setup pass (+4.8 ps)
              left RULE_DATA nets with up to 1,067 ps slew
``f8a148a``   the same change took the grade from -5.7 to     ``73cb74a``: the grade's route patch keeps
              -130.7 ps at the end of global route            the first-round slew repair (-5.7 ps)
``73cb74a``   1000 MHz detailed route went from 16,452        ``c071ad7``: the marker reroute moves
              markers to 9 and held at its 7th iteration      into the partition's route script for
                                                              both speeds
============= ==============================================  ==========================================

The 1000 MHz partition's detailed route then ended with 0 markers at
its 7th iteration (924 s), and the routed ECO repaired -4.0 ps of setup
and -8.5 ps of FF hold on the first round, with three clock buffers for
slow clock pins.

The grade's detailed route stopped after 20 iterations with 4 markers,
and the two reroutes of their nets ended with 7 and then 10 (stage time
3,495 s)::

    violation type: Metal Spacing
        srcs: inst:g_lane\[1\].u_record.g_sram\[3\].u_record_sram.u_sram net:g_lane\[0\].u_lookup.rule_write_data\[42\]
        bbox = (58.5490, 72.7680) - (58.6360, 72.8160) on Layer M4
    violation type: Short
        srcs: net:g_lane\[1\].u_record.g_sram\[1\].u_record_sram.read_data\[47\] net:g_lane\[1\].u_record.g_sram\[1\].u_record_sram.read_data\[55\]
        bbox = (42.8530, 9.2800) - (43.2350, 9.3120) on Layer M6

The markers lie at the M4 edge of a record SRAM and on M6 between the
withheld bands, after a global-route repair that took the grade from
-136.3 to -5.7 ps with many buffers. The grade's partition was not
finished, and its top was not built.

Sign-off of the 1000 MHz partition
----------------------------------

``signoff run signoff/anther_partition.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``
wrote the layout's figures to ``runs/signoff.csv`` (commit
``3d1ee29``), and ``signoff run signoff/anther_partition.toml --release
-j 3`` then ran every check (1,126 s)::

    FAIL  clocks       7 of 10 items passed, 743 s
            fail port_skew/func/SS/clk: 0.065668 ns (at most 0.05), g_lane[1].u_lookup.sram_address[0]$_DFF_P_/CLK at 0.3331, mean 0.2674; 6 of 533 port registers over
    SIGNOFF FAIL anther_partition (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The six late registers are lane 1's rule-SRAM address registers
(``sram_address`` bits 0, 1 and 4 to 7) on ``clknet_leaf_212_clk_regs``,
whose parent net also drives the lane-1 rule SRAM's clock buffer; bits
2 and 3 sit on another leaf and are within the bar. Every other check
passed, among them drc, lvs, equivalence, gate simulation, the mutants
and record. The scan shift simulation passed on the netlist that this
sign-off wrote::

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high

Commits ``7d442c8`` and ``a0053c6`` give the routed ECO a step for late
port registers: the registers that a port other than ``clk``, ``rst_n``
and scan reaches through combinational cells (533, as sign-off counts
them), and of those each group on one leaf more than 40 ps after their
mean moves to a new BUFx8 leaf buffer at its centre, fed from the parent
of that leaf. The partition was built again from its extraction::

    late port registers, clknet_leaf_210_clk_regs          2
    late port registers, clknet_leaf_208_clk_regs          5
    late port registers, clknet_leaf_212_clk_regs          6
    after 3 port leaf buffers     -9.7    -19.4      6.5    -36.6    -36.6      3    166     20
    ...
    rerouted, extracted           5.5      0.0      6.3      5.3      5.3      0      0      0

The first round rerouted 351 nets and the second, which moved two lane-0
groups again without gain, 29, both with no marker. A record run with
``--only`` on the checks that give the main figures and on clocks then
passed clocks with nothing under the pending row, which was removed
(commit ``5ce7278``).

``signoff run signoff/anther_partition.toml --release -j 4`` at that
commit (809 s)::

    PASS  clocks       10 of 10 items passed, 382 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high

The signed-off layout's figures beside release 1.1's frozen partition
and this run's first layout, before the port-leaf step, slack in ps:

============================  ==============  ==============  ==============
Figure                        release 1.1     first layout    signed off
============================  ==============  ==============  ==============
cells at synthesis            22,195          24,851          24,851
cells placed                  24,745          29,487          29,546
cell area                     3,281.1 um2     3,835.1 um2     3,840.0 um2
starting utilization          52.6%           54.8%           54.8%
setup at SS                   +15.0           +7.4            +7.3
hold at SS and FF             +20.6 and +6.0  +6.3 and +5.3   +6.3 and +5.3
port skew at SS               within 50       65.7            32.7
power (workload, TT)          74.77 mW        75.43 mW        75.45 mW
static drop                   0.380%          0.380%          0.380%
wire length                   226,777 um      299,872 um      299,995 um
mutants, lines, branches      .               .               29/30 and 20/20, 99.6%, 98.6%
============================  ==============  ==============  ==============

The 1000 MHz top, first build
-----------------------------

The top was built from the partition's views of 10:35, before the
port-leaf step: synthesis, placement, the tree, routing and the first
routed ECO round with its full reroute. The second round read the views
written after the step, placed 18 hold cells beside north and south port
registers (setup +24.1 ps, hold +11.4 and +13.6 ps at SS and FF before
rerouting) and rerouted incrementally. Its first two passes ended with
one M2 short between a port net and a new hold cell's net::

    violation type: Short
        srcs: net:u_north_ports/_0503_ net:hold_beside_net_1212887
        bbox = (101.9740, 194.4360) - (102.0110, 194.4540) on Layer M2

and so did the third, after which the stage stopped (2,215 s, 33 cells
added, 69 nets rerouted, 1 router violation)::

    make: *** [flow/top.mk:201: build/anther_mmu/5_4_eco.odb] Error 1

The short's hold cell sits beside ``part_ing_desc[90]``, whose hold read
+6.8 ps before it, under the round's 10 ps margin. The top's final stage
and its sign-off were not run, and a top built from the committed flow
would start again from synthesis on the views after the step.

The 1000 MHz top, built again
-----------------------------

The committed flow starts the top from synthesis on the views of the
signed-off partition (commit ``14c279e`` and later, same clone). Synthesis
to the first routed ECO round ran without a change; the routing stage
ended with no marker and the first round, a full reroute, with none::

    routed, extracted             1.4      0.0     13.4      9.2      9.2      0      0     29
    after hold repair             9.6      0.0     17.4     15.0     15.0      0      0      0
    cells added 245, nets rerouted 13692, router violations 0

On that round's extraction eight nets broke the 320 ps slew limit at SS
(worst ``part_rel_handle[72]`` at 473.0 ps, ``wire7093/A`` at 368.5 ps).
The second round read setup +14.7 ps and hold +6.0 and +5.5 ps, gave six
north port registers a hold cell each (hold then 72.5 to 80.2 ps), and
repaired the eight slews with eleven long-wire buffers and one driver
buffer (18 cells in all). Its incremental reroute was tried five ways
that each ended with markers, and a sixth that routed clean (below):

=========== ==============================================  ===============================
Commit      Reroute of the second round                     End
=========== ==============================================  ===============================
``14c279e`` new cells padded by one site each side          stopped: the padding command
                                                            took no database instances
``f28dc9b`` markers' nets handed back, three passes of 15   2, 3, 4 markers
            iterations
``2724020`` also the nets within 2 um of a marker on three  2; then 98 at the second
            layers (103 nets)                               pass's 10th iteration (stopped)
``1e1476e`` within 0.5 um on the marker's layer (32 nets)   2; then 25 (stopped)
``47d1369`` every signal net but the clocks routed again    2 after pass 1; 2 after the
            on its held guides, no iteration limit          whole reroute (13,235 nets,
                                                            43 min)
=========== ==============================================  ===============================

The two markers are the same in every form::

    violation type: Short
        srcs: net:net926 net:net12375
        bbox = (97.4610, 130.5600) - (97.6430, 130.5920) on Layer M6
    violation type: Short
        srcs: net:net12155 net:net12375
        bbox = (95.4130, 129.8560) - (97.0030, 129.8880) on Layer M6

``net12375`` is new: a long-wire buffer at (104.56, 142.97) in the spine
drives ``u_north_ports/part_ing_desc[379]`` at (102.88, 12.84), 130 um
south. ``net926`` and ``net12155`` are kept channel nets whose guides
run north and south on M7 at x = 91 to 92 um, over the west partitions'
east edge, and step onto M6 at y = 129.4 to 130.5 um to reach the
spine. All three cross there on M6 inside the west partition's outline,
where the top has only the withheld bands; the new net's guide takes the
same band as the two kept ones, since the round's global route for the
new nets does not see kept wires.

Commit ``69c93db`` keeps the new nets' guides off M6 over the
partitions in the incremental global route (the router there does not
see the kept wires that hold the bands). The second round then ended its
first pass with no marker at the 6th iteration; its report::

    after hold cells beside registers     14.7      0.0     11.5     10.3     10.3      0      0      0
    nets given to the router 238, nets rerouted 36, cells added 18, router violations 0

and the final stage read setup +14.6 ps, hold +9.2 and +8.5 ps at SS and
FF, 11,581 cells and no marker.

Sign-off of the 1000 MHz block
------------------------------

``signoff run signoff/anther_mmu.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``
wrote the block's figures to ``runs/signoff.csv`` (commit ``c59a70e``),
and ``signoff run signoff/anther_mmu.toml --release -j 4`` at that
commit then ran every check (about 30 min, drc 1,784 s)::

    PASS  mutants      2 of 2 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +18.8 ps at SS, hold +5.5, +8.6 and +8.2 ps at SS,
TT and FF, port skew 25.1 ps, clock skew 40.7 ps, clock slew 20.1 ps,
static drop 1.005% (7.03 mV), 11,782 cells placed (94,993 at all
levels), 2,266.0 um2 of cells, 390,593 um of wire, 308.67 mW with the
partitions, mutants 100% and 100%, 100% of lines and 99.5% of branches.
The partition's ``--release`` run was repeated at the same commit into a
folder of its own (``anther_partition_at_top``), since the partition's
route script had changed in a way that leaves its layout as it was.

``make checks`` on the two levels' sign-off outputs and databases::

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 784 flops (14470 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT func  SS  setup      9.1 ps  TNS       0.0 ps  u_part_se/u_admission.g_lane[1].u_lane.s5_ceiling[18]$_DFF_P_/D
    FLAT func  SS  hold       5.5 ps  TNS       0.0 ps  u_north_ports/part_ing_desc[75]$_DFF_P_/D
    FLAT func  FF  hold       5.1 ps  TNS       0.0 ps  u_part_se/u_admission.u_group_limits.g_group[0].g_pfc.minimum_q[12]$_DFF_P_/SI

and the target checks (``check-targets``), which fail on two items::

    PASS  SLVT 13.1% (3858 of 29447 cells, ...)                 partition
    FAIL  starting utilization 54.8% in scan.odb, not 53.0 +/- 1.0%
    PASS  insertion at SS 285 ps, within 300 ps
    PASS  SLVT 10.0% (1155 of 11581 cells, ...)                 top
    PASS  channels: spine north 11.99 um, spine south 11.99 um, channel west 11.89 um, channel east 11.89 um
    PASS  clk SS insertion 411 to 550 ps, skew 139 ps, mean 462 ps, -7 ps from the target
    PASS  axi_clk SS insertion 427 to 509 ps, skew 82 ps, mean 467 ps, -1 ps from the target
    PASS  clk FF insertion 276 to 385 ps, skew 109 ps, mean 313 ps, -16 ps from the target
    FAIL  axi_clk FF insertion 272 to 324 ps, skew 52 ps, mean 298 ps, -31 ps from the target, beyond 30.0 ps

The starting utilization follows from the outline kept at RTL freeze.
The ``axi_clk`` tree at FF is 1 ps outside the specification's 30 ps
window about the partitions' insertion; sign-off's own clock checks
passed, and no repair of it was run.

``make handoff-1000`` then wrote the hand-off of both 1000 MHz levels
from these layouts (views one corner a session, SPEF of each corner) and
its check passed, in about 8 minutes at two threads::

    hand-off check: pass, 23 files in build/handoff/1000

The grade's partition, routed again
-----------------------------------

The grade's partition restarted from its tree at global route each time
(0.909 ns, 8 threads; the tree's placement and tree as in the first
layout):

=========== ==============================================  ===============================
Commit      Change                                          End
=========== ==============================================  ===============================
``3f931eb`` M6 global-route adjustment 0.45 (a quarter      global route: 1,581 overflowing
            over the six usable tracks of a band period),   gcells over the SRAM columns
            SRAM slivers obstructed on M1 to M4             (M2 404, M4 550, M6 597)
``f1e2eed`` M6 back to 0.25; 40 first-pass iterations       global route: -282.6 ps after
                                                            routing, functional +20.8 ps,
                                                            hold -4.9 ps at FF (a rule data
                                                            register's SE, -22.8 ps, left
                                                            by the resizer)
``fcbbac3`` hold buffers on SE pins as on SI pins           global route passed (+20.8,
                                                            hold +10.0 ps); detailed route
                                                            7 markers at the 40th
                                                            iteration, four of them M4
                                                            spacing between the sliver
                                                            obstructions and the SRAMs'
                                                            corner pins (stopped)
``91a6b4d`` slivers obstructed from a micron east of the    global route: -67.7 ps (floor
            west edge                                       -20), one rule SRAM read path
``1f1b13c`` slivers left out                                global route as in the first
                                                            layout (-5.7 ps, hold
                                                            +10.1 ps); detailed route 3
                                                            markers at the 40th iteration
=========== ==============================================  ===============================

The last run's three markers::

    violation type: Metal Spacing
        srcs: obstruction:  net:g_lane\[1\].u_record.g_sram\[0\].u_record_sram.read_data\[26\]
        bbox = (42.9970, 8.9280) - (44.4350, 8.9600) on Layer M6
    violation type: Metal Spacing
        srcs: inst:g_lane\[1\].u_record.g_sram\[3\].u_record_sram.u_sram net:g_lane\[0\].u_lookup.rule_write_data\[42\]
        bbox = (58.9810, 72.7680) - (59.0680, 72.8160) on Layer M4
    violation type: Metal Spacing
        srcs: inst:g_lane\[1\].u_record.g_sram\[3\].u_record_sram.u_sram net:u_regs.control_read\[20\]
        bbox = (59.6050, 72.7680) - (59.6890, 72.8160) on Layer M4

The first lies beside a withheld band over the west SRAM column, the
other two in the 0.144 um sliver between the middle column's rule SRAM
(bottom edge 72.912 um) and the record SRAM below it (top edge 72.768
um), where global route sees M4 tracks that the detailed router cannot
use beside both obstructions. The reroutes that should have followed did
not run: the script looked the markers' nets up by their names without
the report's escapes, and every bracketed name missed, so the loop ended
at once. Commit ``6aec6f4`` looks the escaped name up first (on both
speeds; at 1000 MHz the detailed route ends with no marker, so its result
is unchanged) and obstructs the slivers for the detailed router only, so
that global route stays as it was.

On that commit the detailed route, from the same global route, reached
no marker at its 17th iteration. The first routed ECO round then gave
two late port leaves a buffer each and five slow clock pins a clock
buffer, which moved setup from -14.3 to -70.3 ps; its repair came back to
-25.9 ps, and its reroute (237 nets, no marker) read::

    rerouted, extracted         -43.8    -84.6     17.8    -10.9      3.1      4      2     17

The second round's setup repair stopped with a segmentation fault in the
resizer (``rsz::UnbufferMove::doMove`` through
``Resizer::estimateSlewsAfterBufferRemoval``), as the grade top's own
setup repair had on its routed database in run top-1100, and the stage
ended there. The round's setup repair would need to run without buffer
removal, or the late port registers' leaf buffers to be judged against
the grade's tighter period before they are placed; neither was run.

The grade's routed ECO
----------------------

Three causes were read from that round's databases (run
grade-partition-eco). The parent-fed leaf buffer brought lane 1's three
late rule SRAM address registers in at 254 ps against the port
registers' mean of 284 ps and their own 348 ps before, 94 ps earlier,
which is the step from -14.3 to -70.3 ps on the input paths that they
capture. The resizer, with no parasitic estimate set, timed the nets
that it changed with no wire: the first round's setup repair judged
-25.9 ps where the reroute read -43.8 ps, and in a trial of the second
round without buffer removal (on a copy of the build, outside the flow)
``repair_design`` reported ten slew violations as repaired while it
changed no cell, and the round ended at -30.1 ps with 17 slew pins. And the worst input
path, ``ing_desc[105]`` to ``g_lane[1].u_lookup.sram_address[5]``, ended
in a routed wire of 30.2 fF that delayed it by 68.7 ps with a 208 ps
slew at the register, which a placement estimate puts at a 55 ps slew;
among the 1,898 nets of 2 to 6 pins over 30 um, the routed capacitance
is 1.16 times the estimate at the median, 1.7 times at the 90th
percentile and 5.0 times at most.

The grade's ECO patch (``grade_1100/patches/eco.patch``, commit
``edfbe3b``) moves a late port register to the leaf of the nearest port
register of the same tree that arrives no more than 38 ps after the mean,
within 25 um (a parent-fed buffer stays for one without such a
neighbour); estimates the nets that repair changes from placement, with
the routed parasitics read again over them; adds a repeater midway on a
routed wire whose loads miss their slew limit or whose wire delays a
setup miss by more than 20 ps (beside the driver where the loads lie on
several sides); and runs setup repair at a 10 ps margin without buffer
removal. From the same routed database (0.909 ns, 8 threads)::

    Routed ECO, setup at SS, hold at SS and FF, shift hold at both (ps)
                                    WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
      routed, extracted           -14.3    -37.3     18.6      6.3      6.3      5      0    104
      after 4 moved to a leaf     -35.0    -94.9     14.8    -18.4    -18.4      8      4    104
      after 5 clock buffers       -35.0    -94.9     12.8    -19.5    -19.5      8     37     67
      after slew repair           -35.0    -94.9     12.8    -19.5    -19.5      8     38     16
      after 20 wire repeaters      -1.6     -1.6     12.8    -19.5    -19.5      1     40      0
      after setup repair           11.1      0.0     12.8    -19.5    -19.5      0     40      0
      after hold repair            11.1      0.0     18.6      5.4      6.3      0      0      0
      rerouted, extracted           9.5      0.0     18.2      6.3      6.3      0      0      0

The three address registers went to their siblings' leaf and the rule
SRAM enable register of lane 1 to a neighbour's; the round added 87 cells,
resized 10 and rerouted 205 nets with no router marker. The second round
read +11.2 ps setup with nothing to repair and passed the database on
unchanged (it times the written parasitics in a session of its own; the
first round's last line, +9.5 ps, was taken in the session that made
them). The final database and the three views followed.

Sign-off of the grade's partition
---------------------------------

``signoff run signoff/anther_partition_1100.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 4``
wrote the layout's figures to ``runs/signoff.csv`` (commit ``2737956``),
and ``make grade-signoff-partition GRADE_SIGNOFF_THREADS=4`` at that
commit then ran every check with ``--release`` (973 s), and the bench
and gate simulation from the grade tree::

    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  bench        15 of 15 items passed, 57 s
    PASS  gatesim      24 of 24 items passed, 262 s

Its figures: setup +11.2 ps at SS (+104.4 TT, +151.5 FF), hold +18.2,
+15.8 and +6.3 ps at SS, TT and FF, port skew 34.2 ps (at most 45.5 ps at
0.909 ns), clock skew 120.3 ps, clock-pin slew 45.4 ps, static drop
0.417%, 82.86 mW, 22,133 logic cells.

The grade's top
---------------

``make grade-top`` then built the grade's top from synthesis on these
views (6 threads, started at commit ``edfbe3b``; the commits after it
up to ``b2860bb`` change no input of its stages before the fourth
round but the top ECO script's new mode, below). After the tree, setup read +10.2
ps at SS and hold +23.9 ps on placement parasitics; global route ended
with no overflow at +24.5 ps (hold +12.0 ps, 694 s), and detailed route
with no violation (1,155 s). The routed rounds (run top-1100-wire)::

    round                 start (WNS, hold SS / FF, slews)    end of the round's reroute
    5_3 all, full         -13.0, +9.0 / +8.9, 24            +24.4, +10.2 / +10.1, 5 slews (224 cells, 13,268 nets, 2,438 s)
    5_4 slew, incremental +24.4, 5 slews                    -62.4 on one endpoint, 1 slew (6 cells, 12 nets)
    5_5 skew, no reroute  -62.4                             -23.6 (one launch register to its L twin)
    5_6 wire, incremental -23.6, 1 slew                     +26.7, +15.4 / +13.8, no slew (3 cells, 6 nets)

In the second round ``repair_design`` split the net from a channel
repeater to the south port buffer of ``enq_desc[241]`` at the spine, and
the new half, kept off M6 over the partitions as new nets of an
incremental round are, ran 209 um down the spine on M3 (110 um), M2,
M4 and M5: 43.6 fF, 148 ps of wire delay and a 449 ps slew at the port
buffer. The flavour swaps of the third round could not repair a wire. A
fourth round (``grade_1100/patches/top_wire.patch``, commit ``39e2728``,
with ``get_object_type`` taken out at ``b2860bb``) puts a repeater midway
on each routed wire that misses its slew limit or delays a setup miss by
more than 20 ps. In its first form it placed one and the final stage read
+26.7 ps at SS and hold +10.2 ps, but sign-off's record run then read
hold -0.3 ps at SS on ``ing_desc[206]`` to its north port register, and
setup +21.9 ps: the rounds read the constraints before the parasitics, so
the port budgets counted from another register than the one at the
routed mean arrival that sign-off picks. The round now reads the
constraints again over the routed parasitics (commit ``b96124d``), which
gave -35.4 ps and hold +0.2 ps, the sign-off's view; the repeater took
setup to +21.9 ps and two hold buffers took hold to +5.4 and +6.8 ps at
SS and FF; the reroute of six nets ended with no marker (35 after the
first pass). The figures in the table's last row are the final stage's,
which reads the constraints before the parasitics. The first three
rounds were kept when the tree's top ECO script gained the new mode,
which they do not use.

Sign-off of the grade's top
---------------------------

``signoff run signoff/anther_mmu_1100.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 6``
wrote the top's figures (commit ``adb0b06``), and ``make
grade-signoff-top GRADE_SIGNOFF_THREADS=6`` at that commit ran every
check with ``--release`` and the bench and gate simulation from the
grade tree::

    SIGNOFF PASS anther_mmu_1100: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup +21.9 ps at SS (+88.6 TT, +121.3 FF), hold +4.9,
+8.1 and +6.9 ps at SS, TT and FF, port skew 33.8 ps (at most 45.5 ps),
clock skew 45.8 ps, clock-pin slew 26.5 ps, static drop 1.103%, 339.04
mW, 94,993 logic cells over all levels.

``make grade-checks`` then ran the own checks on the grade from the tree:

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 784 flops (14470 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING PASS: worst slack in ps func setup 11.2, func SS hold 4.9, shift setup 6925.7, shift SS hold 4.9, func FF hold 5.9, shift FF hold 5.9

The target check fails on the partition's starting utilization (54.8% in
``scan.odb``, against 53 +- 1%) and on the top's ``axi_clk`` mean
insertion at FF, 34 ps under its target (window 30 ps); SLVT is 14.5%
in the partition and 12.6% in the top. ``make handoff-1100`` wrote the
grade's hand-off from these layouts and its check passed (23 files).

Sign-off at one commit
----------------------

At ``adb0b06`` the clone then ran ``signoff run`` with ``--release`` on
the 1000 MHz partition (``-j 3``) and block (``-j 4``) again, on their
layouts of the 1000 MHz sign-off above, and ``make
grade-signoff-partition GRADE_SIGNOFF_THREADS=4`` on the grade's
partition again::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every figure as before. All four levels of release 2.0 are signed
off at that commit; the commits after it change documents only.

Not done
--------

- A repair of the ``axi_clk`` tree's FF insertion (1 ps outside the
  target check's window at 1000 MHz, 4 ps at 1100 MHz).
- A run of the whole release from an empty build folder at one commit:
  the clone kept its databases across the fixes above, and the grade
  top's first three routed rounds were kept when its ECO script gained
  the fourth round's mode.
