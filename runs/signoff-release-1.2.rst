.. ==========================================================================
.. signoff-release-1.2.rst
.. make signoff-1100 of the speed grade from an empty build folder
.. ==========================================================================

signoff-release-1.2
===================

``make -j3 signoff-1100 THREADS=6`` ran in a fresh clone at commit
``08fb4a8`` with an empty build folder. The target builds the frozen
partition and block (the start of each configuration's frozen check) and
both levels of the 1100 MHz grade to GDS, runs the sign-off command with
``--release`` on ``anther_partition_1100`` beside the top's build and on
``anther_mmu_1100`` after it, each with its second run from the grade
tree for the bench and gate simulation, and then the own checks. The run
took 2 h 28 min (8,899 s) and ended with exit status 2::

    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL anther_mmu_1100 (not signed off): 29 passed; failed: drc, lvs; not applicable: antenna, rebuilt, faults
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    TARGETS PASS partition: SLVT 10.5%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 12.9%, pin sides, clock trees at SS and FF
    FLAT TIMING PASS: worst slack in ps func setup 9.3, func SS hold 11.0, shift setup 6965.0,
      shift SS hold 11.0, func FF hold 5.4, shift FF hold 5.4 (inputs routed netlists and extracted parasitics)

Both runs from the grade tree passed the bench and gate simulation at
0.909 ns. The top's drc and lvs checks failed on one item each::

    gds/cells  1 cells differ between the GDS and the database: anther_partition is not drawn as in its library

The top's final stage had merged the frozen partition's GDS in place of
the grade's. Its partition cell held 401,286 instances, against 407,313
in the grade partition's GDS. The top flow takes the partition GDS from
the environment when the make that calls it sets none, and the calling
make exports the frozen one. Every stage before the GDS merge read the
grade's partition views, and timing, power and drop were judged on them.
The development build of run top-1100 had written its final stage by
calling the top flow directly, so its GDS was right.

Commit ``125ceef`` names the partition's GDS and placed database on the
top flow's command line. The clone was fast-forwarded to that commit,
which changes no other build input, the top's final folder was moved
aside, and ``make -j3 signoff-1100 THREADS=6`` ran again. It wrote the
top's final stage anew, left every other stage as built, and ran both
sign-offs and every own check again.

The second run took 29 min 45 s (1,785 s) and ended with exit status
0::

    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_1100: 31 passed; not applicable: antenna, rebuilt, faults
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    TARGETS PASS partition: SLVT 10.5%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 12.9%, pin sides, clock trees at SS and FF
    FLAT TIMING PASS: worst slack in ps func setup 9.3, func SS hold 11.0, shift setup 6965.0,
      shift SS hold 11.0, func FF hold 5.4, shift FF hold 5.4 (inputs routed netlists and extracted parasitics)

Both runs from the grade tree passed the bench and gate simulation at
0.909 ns again. Every figure equals that of the development build
(records partition-1100 and top-1100), as the record check confirmed
against ``runs/signoff.csv``. The main figures are given in the
following table, slack in ps.

=========================  ==================  ==================
Figure                     anther_partition    anther_mmu
                           _1100               _1100
=========================  ==================  ==================
setup at SS                +10.9               +9.3
hold at SS and FF          +19.2 and +6.0      +11.0 and +8.6
SLVT share                 10.5%               12.9%
cells placed (synthesis)   25,200 (22,020)     10,955 (6,484)
cell area                  3,347.7 um2         2,183.0 um2
power (workload, TT)       82.09 mW            335.83 mW (block)
static drop, worst rail    0.417%              1.093%
=========================  ==================  ==================

The release of the grade is therefore the state of commit ``125ceef``,
built by the first run and finished by the second, 2 h 58 min in all. A
single run from an empty build folder at that commit was not made.

``make -j2 handoff-1100`` then wrote the grade's hand-off stage in the
same clone in 161 s, and the check printed::

    hand-off check: pass, 23 files in build/handoff/1100

The other three stages of ``make handoff`` were not written in this
clone.
