.. ==========================================================================
.. signoff-release-2.3.rst
.. Every level built from an empty build folder, with the top's router kept
.. off the M3 tracks beside the partitions' sides
.. ==========================================================================

signoff-release-2.3
===================

``make signoff`` from a clean checkout stopped in the 1000 MHz top's
second routed ECO round (``top_eco: detailed route left 11 violations``),
so that no level was signed off. This run builds every level from an
empty build folder in a fresh clone, with three changes to the top's
routing and to the target:

* the top's detailed-route stage obstructs M3 on each track where a V2
  would end M2 inside the spacing of a partition's obstruction (one
  track beside each partition's spine side; Anther-MMU Specification,
  section 5.6; commit ``8b79cdf``);
* a routed ECO round with an incremental reroute hands back, as a third
  pass, the signal nets whose guides come within 1 um of a marker before
  it reroutes every signal net (same commit); violations that its last
  pass leaves stay in the database, which is written, so that the final
  stage and sign-off judge them (commit ``190eb9a``);
* ``make signoff`` builds and signs off all four levels that
  ``runs/signoff.csv`` records, each sign-off and own check a target of
  its own with its exit status in ``build/signoff/status``, the two
  speeds side by side under ``make -j`` (commits ``561fd35`` and
  ``27a95bd``).

The clone was taken at ``3aca484`` with an empty build folder. The
partitions of both speeds and the frozen release's layouts were built
there (the partition flow, its scripts and the RTL are the same at every
commit of this run). The clone was brought to ``27a95bd`` before the tops'
synthesis, and to ``190eb9a`` during the tops' first routed round, which
is a full reroute and does not run the part of the ECO script that that
commit changed; the grade tree was written again from ``190eb9a`` then.
Every stage of the tops therefore ran the scripts of ``190eb9a``. Thread
counts: partitions 8, tops 6, as in every earlier release.

Partitions
----------

Both partitions came out equal to release 2.1's (release 2.0's layouts)
in every figure of their sign-off. The sign-off command with
``--release``, run as ``make signoff-partition-1000`` and ``make
signoff-partition-1100`` at ``27a95bd`` (three threads each)::

    SIGNOFF PASS anther_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the grade tree's bench and gate simulation passing (2 of 2). Setup
+7.3 ps at SS, hold +6.3 and +5.3 ps at SS and FF, port skew 32.7 ps at
1000 MHz; setup +11.2 ps, hold +18.2 and +6.3 ps, port skew 34.2 ps at
1100 MHz.

Tops to the first routed round
------------------------------

Synthesis, placement and the tree stage gave the same figures as in
record signoff-release-2.2 (tree stage 316 s and 318 s). Global route:
no overflow at either speed; 393 hold buffers at 1000 MHz and 239 at
1100 MHz, setup +29.0 and +25.1 ps, hold +12.0 and +11.8 ps on its
estimate, as in record signoff-release-2.2. The detailed-route stage
obstructed four M3 tracks at each speed::

    M3 track at x 112.185 um beside u_part_ne blocked from 112.176 to 112.212 um
    M3 track at x 100.233 um beside u_part_nw blocked from 100.224 to 100.242 um
    M3 track at x 112.185 um beside u_part_se blocked from 112.176 to 112.212 um
    M3 track at x 100.233 um beside u_part_sw blocked from 100.224 to 100.242 um

and routed both tops with no violation at its third iteration (1,117 s
and 1,107 s).

The 1000 MHz top's first routed round read and repaired as in record
signoff-release-2.2 (setup +5.7 to +10.2 ps, hold +7.5 / +6.1 to +15.4 /
+15.0 ps, 33 slew misses repaired, 245 cells added, 13,612 nets
rerouted). Its full reroute took 1 h 59 min of detailed routing (the
stage 7,770 s) and ended with three violations, none of them an M2
spacing at a partition's side: M6 and M7 shorts between top nets over
``u_part_sw`` 1.7 to 3.8 um west of its east side (``pool_exceeded[1]``
against ``net4441`` and ``u_pool_totals/net9539`` at y 120.5 to 120.7 um,
``u_pool_totals/net9595`` against ``net4471`` at y 125.9 um). At its 20th
iteration 15 violations of that kind stood between x 94.7 and 98.6 um
and y 122.9 and 129.8 um, where the round's global route had left 14
overflowing gcells in the spine at y 97 to 127 um.

The second routed round read, on the first round's extraction, setup
+22.0 ps at SS, hold +0.2 and +1.6 ps at SS and FF and 5 slew misses. It
repaired the slews and put seven hold cells beside ``part_ing_desc``
registers of ``u_north_ports`` (hold to +11.1 and +10.3 ps, shift hold
+10.3 ps); 14 cells added, 33 nets rerouted, 235 nets given to the
router. Its first pass went from 1,497 violations to none in six
iterations, and the stage took 1,049 s. The final stage reports no
router marker (``router markers 0``).

Sign-off of the 1000 MHz block
------------------------------

The sign-off command with ``--release``, as ``make signoff`` runs it
(``-j 6``), at ``190eb9a`` with release 2.1's figures still in
``runs/signoff.csv``, and beside it a run with ``--record`` that wrote
this block's figures to that file (commit of this record)::

    SIGNOFF PASS anther_mmu: 31 passed; not applicable: antenna, rebuilt, faults

Setup +21.8 ps at SS; hold +5.4, +6.7 and +5.0 ps at SS, TT and FF; port
skew 18.3 ps; clock slew 32.9 ps; static drop 1.005%; 308.63 mW; cell area
2,263.2 um2; 388,727 um of wire; DRC 0; ``[frozen]`` 3 of 3 items (no
change to outline, pins or pin order against the frozen release). The
registers' mean clock arrival: ``clk`` 436.5 ps at SS and 271.1 ps at FF,
``axi_clk`` 481.8 and 304.7 ps, so ``axi_clk`` arrives 45 and 34 ps after
``clk``.

The own target check on this build (``make check-targets``)::

    FAIL  starting utilization 54.8% in scan.odb, not 53.0 +/- 1.0%
    TARGETS FAIL partition: starting utilization 54.8% in scan.odb, not 53.0 +/- 1.0%
    PASS  SLVT 10.0% (1146 of 11497 cells, 220228 taps, end caps and fill not counted)
    PASS  channels: spine north 11.99 um, spine south 11.99 um, channel west 11.89 um, channel east 11.89 um
    PASS  clk SS insertion 412 to 511 ps, skew 99 ps, mean 458 ps, -10 ps from the target
    PASS  axi_clk SS insertion 444 to 529 ps, skew 86 ps, mean 480 ps, +11 ps from the target
    PASS  clk FF insertion 276 to 348 ps, skew 72 ps, mean 310 ps, -19 ps from the target
    PASS  axi_clk FF insertion 283 to 338 ps, skew 55 ps, mean 306 ps, -23 ps from the target
    TARGETS PASS top: SLVT 10.0%, pin sides, clock trees at SS and FF

The partition's SLVT share is 13.1%, its pins lie on their edges and its
insertion at SS is 285 ps, within 300 ps.

Own checks at 1000 MHz
----------------------

``make checks`` on this build, as ``make signoff`` runs it (four threads):
scan shift passes through the partition's 4 chains (3,134 flops) and the
block's 20 chains (14,470 flops) on the netlists that sign-off wrote; the
four-state reset simulation passes on the RTL and the netlist (0 outputs
unknown over 314 cycles); flat timing across both levels passes::

    FLAT TIMING PASS: worst slack in ps func setup 9.4, func SS hold 5.4, shift setup 6915.5, shift SS hold 5.4, func FF hold 5.0, shift FF hold 5.0 (inputs routed netlists and extracted parasitics)

and the target check fails on the partition's starting utilization
alone, as listed above, so the target ends with an error.

1100 MHz block
--------------

The grade's top had the same tree stage and global route as in record
signoff-release-2.2 (239 hold buffers, setup +25.1 ps, hold +11.8 ps on
the estimate) and routed clean at its third iteration. Its first routed
round read and repaired as in that record (setup +8.9 ps, hold +2.9 /
+6.9 to +15.6 / +15.1 ps); its full reroute fell from 1,039 violations at
its first iteration to 78 by its tenth and to 3 by its 50th (M6 and M7
shorts and V6 cut spacings over the partitions beside the spine at y 120
to 137 um), kept those three to its 64th, and took 4 h 18 min (the stage
15,469 s). The second round (setup +11.5 ps, hold +0.8 / +4.2 ps; three
hold cells beside ``part_ing_desc`` registers, hold to +12.9 / +14.2 ps)
rerouted 26 nets, its first pass clean at its sixth iteration (1,185 to
0). The third round swapped three cells' flavours (setup -12.0 to
+11.5 ps) and the fourth read the constraints again over the routed
parasitics (hold +6.2 / +7.8 ps), put one repeater on a long wire and
rerouted two nets clean. The final stage reports no router marker.

The grade tree's bench and gate simulation pass (16 of 16 and 24 of 24
items). The target check on this build (``check-targets`` of ``make
grade-checks``) passes the top::

    PASS  clk SS insertion 424 to 530 ps, skew 106 ps, mean 473 ps, +5 ps from the target
    PASS  axi_clk SS insertion 457 to 541 ps, skew 84 ps, mean 493 ps, +25 ps from the target
    PASS  clk FF insertion 284 to 361 ps, skew 76 ps, mean 319 ps, -11 ps from the target
    PASS  axi_clk FF insertion 291 to 345 ps, skew 54 ps, mean 314 ps, -16 ps from the target
    TARGETS PASS top: SLVT 12.6%, pin sides, clock trees at SS and FF

and fails the partition on its starting utilization alone (54.8%; SLVT
14.5%, insertion at SS 274 ps).

The sign-off command with ``--release``, as ``make signoff`` runs it
(``-j 6``), at ``9287c3e`` with release 2.2's figures still in
``runs/signoff.csv``, and beside it a run with ``--record`` that wrote
this block's figures to that file::

    SIGNOFF PASS anther_mmu_1100: 31 passed; not applicable: antenna, rebuilt, faults

Setup +11.6 ps at SS; hold +6.7, +8.7 and +7.6 ps at SS, TT and FF; port
skew 25.9 ps (limit 45.5 ps); clock slew 47.9 ps; static drop 1.103%;
339.03 mW; cell area 2,221.5 um2; 385,569 um of wire; DRC 0; ``[frozen]``
3 of 3 items against the 1000 MHz levels. The registers' mean clock
arrival: ``clk`` 455.1 ps at SS and 284.3 ps at FF, ``axi_clk`` 493.5 and
312.1 ps, so ``axi_clk`` arrives 38 and 28 ps after ``clk``.

The grade's own checks (``make grade-checks``' scan, reset and flat
timing targets, run after the sign-off): scan shift passes through the
partition's 4 chains (3,134 flops) and the block's 20 chains (14,470
flops), the four-state reset simulation passes, and flat timing at
0.909 ns passes::

    FLAT TIMING PASS: worst slack in ps func setup 11.2, func SS hold 6.7, shift setup 6922.7, shift SS hold 6.7, func FF hold 5.4, shift FF hold 5.4 (inputs routed netlists and extracted parasitics)

make signoff as one command
---------------------------

At ``893530c``, in a fresh clone over this record's build folder (every
file of the clone and of the grade tree dated before the build, so that
no stage ran again; the grade tree written again by content, unchanged),
``make -j4 signoff`` ran every step to its end in 1 h 08 min (peak
5.6 GB)::

    signoff: anther_partition exit 0
    signoff: anther_mmu exit 0
    signoff: anther_partition_1100 exit 0
    signoff: anther_mmu_1100 exit 0
    signoff: checks exit 2
    signoff: grade_checks exit 2

and exited with 2. The four sign-offs gave SIGNOFF PASS with
``--release`` (30, 31, 30 and 31 checks; the grade tree's bench and gate
simulation pass), with every figure of their reports equal to
``runs/signoff.csv``. Both own-check steps fail on the target check's
partition utilization alone (54.8%): scan shift, the four-state reset
and flat timing pass at both speeds with the figures above, and the
target check passes both tops.

From an empty build folder at ``893530c``, ``make -j2
signoff-checks-1000`` stopped after 3 minutes, while the partition's
synthesis ran::

    make[1]: *** No rule to make target '/work/.../build/anther_partition/final/anther_partition.gds', needed by 'build/anther_mmu/final/anther_mmu.odb'.  Stop.
    make: *** [flow/frozen.mk:22: frozen-layouts] Error 2

The frozen release's flow took the partition GDS and placed database
that this tree's ``flow/top.mk`` exports; ``make frozen-layouts`` now
takes them out of its environment (commit ``4c25552``). The frozen
block's final database, which the ``[frozen]`` tables read, does not
depend on the partition GDS, so no sign-off above changes with it.

The 1000 MHz half from an empty build folder
--------------------------------------------

At ``653312e``, in a fresh clone with an empty build folder,
``make -j2 signoff-checks-1000`` ran every stage and step of the
1000 MHz levels at that one commit to its end in 4 h 37 min (largest
process 10.0 GB): the frozen release's partition and block, then the
partition, its views and the block. The block's first routed ECO
round's full reroute ended with three violations and its second round's
detailed route with none. The steps wrote::

    anther_partition exit 0
    anther_mmu exit 0
    checks exit 2

The partition (30 checks) and the block (31 checks) gave SIGNOFF PASS
with ``--release``, ``[frozen]`` 0 changes, and every recorded figure
equal to ``runs/signoff.csv`` (block: setup +21.8 ps at SS, hold +5.4
and +5.0 ps at SS and FF, 308.63 mW, 388,727 um of wire). The own
checks fail on the target check's partition utilization alone (54.8%);
scan shift through every chain (4 and 20 chains), the four-state reset
and flat timing (setup +9.4 ps, hold +5.4 and +5.0 ps) pass, and the
target check passes the top (``clk`` -10 and -19 ps, ``axi_clk`` +11
and -23 ps from the target at SS and FF). The target
``signoff-checks-1000`` writes each step's status and exits 0; only
``make signoff`` judges them.

Not run
-------

``make signoff`` was not run from an empty build folder to its end: its
1100 MHz half (``signoff-checks-1100``) was not run from an empty build
folder at one commit.
The hand-off (``make handoff``) was not written for this release's
levels.
