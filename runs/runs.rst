.. ==========================================================================
.. runs.rst
.. Table of implementation runs
.. ==========================================================================

Runs
====

Each run that decided something has a record of its own in this folder.
Slack is at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, in ps. Hold is with ideal clocks until a tree is built. A
dot means the figure does not exist at the stage reached.

The runs are listed in the following table, oldest first.

=====================  =========  ==========  =======  ========  ======  ========  =====  ===========
Run                    Level      Stage       WNS      TNS       Hold    Overflow  DRC    Area (um2)
=====================  =========  ==========  =======  ========  ======  ========  =====  ===========
synth-partition-first  partition  synthesis   .        .         .       .         .      7,679 (L=2)
place-partition-l4     partition  placement   -47.5    -582      13.8    524 (1)   .      9,243 (2)
place-top-first        top        placement   +77.6    0         -0.9    .         .      1,201 (3)
place-partition-l2     partition  placement   +45.6    0         13.8    .         .      15,726 (4)
cts-partition          partition  global rt   +5.4     0         +4.6    0         .      15,726 (4)
route-top-first        top        global rt   +11.3    0         +13.1   219,945   .      74,000 (5)
route-partition-first  partition  sign-off    -28.2    -38.2     -0.5    0         0      16,024 (4)
route-top-pins         top        global rt   -64.1    .         .       224,429   .      .
route-partition        partition  sign-off    -18.0    -21.1     +3.9    0         0      16,024 (4)
partition-eco          partition  sign-off    +4.8     0         +5.7    0         2,499  16,024 (4)
partition-grid-eco     partition  sign-off    +10.1    0         +5.9    0         0      16,024 (4)
route-top-model        top        global rt   -32.2    -32.2     +10.0   0         .      74,003 (5)
partition-close        partition  sign-off    +9.4     0         +5.9    0         0      16,024 (4)
partition-ties         partition  sign-off    +14.8    0         +2.1    0         0      16,024 (4)
route-top-rehearsal    top        sign-off    -111.2   .         -38.2   0         0      74,003 (5)
route-top-strips       top        global rt   +11.1    0         +13.1   2,478     .      74,003 (5)
route-top-eco          top        routed      -198.1   -2,722.4  -11.7   0         0      74,003 (5)
route-top-views        top        sign-off    -87.3    .         -24.3   0         0      74,003 (5)
route-top-eco-rounds   top        sign-off    -155.1   .         -7.3    0         0      74,003 (5)
route-top-eco-full     top        sign-off    -180.5   -3,675    -3.5    11 (6)    0      74,003 (5)
route-top-channel      top        sign-off    -131.6   -2,810    -18.5   0         1      74,003 (5)
route-top-long         top        sign-off    +1.2     0         +4.6    0         0      74,003 (5)
partition-aspect       partition  sign-off    +15.0    0         +6.0    0         0      15,857 (7)
route-top-aspect       top        global rt   +19.6    0         +14.2   452       .      73,475 (8)
route-top-repeaters    top        sign-off    +14.3    0         +3.1    0         0      73,475 (9)
route-top-rc           top        sign-off    +13.7    0         +3.4    0         0      73,475 (10)
late-change-eco        partition  sign-off    +14.4    0         +6.0    0         0      15,857 (11)
signoff-clean          top        sign-off    +8.9     0         -0.5    0         0      73,475 (12)
route-top-hold         top        routed      +9.1     0         +13.1   0         .      73,475 (13)
late-change-block      top        sign-off    +9.1     0         +13.1   0         0      73,475 (14)
signoff-frozen         both       sign-off    +9.1     0         +13.1   0         0      73,475 (15)
signoff-release        both       sign-off    +9.1     0         +13.1   0         0      73,475 (16)
late-change-metal      partition  sign-off    +14.8    0         +6.0    0         0      15,857 (17)
signoff-release-1.1    both       sign-off    +9.1     0         +13.1   0         0      73,475 (18)
signoff-rerun-1.1      both       sign-off    +9.1     0         +13.1   0         0      73,475 (19)
gap-1100               both       timing      -76.2    -34,923   .       .         .      . (20)
partition-1100         partition  sign-off    +10.9    0         +6.0    0         0      15,857 (21)
top-1100               top        sign-off    +9.3     0         +8.6    0         0      73,475 (22)
signoff-release-1.2    both       sign-off    +9.3     0         +8.6    0         0      73,475 (23)
signoff-release-2.0    partition  sign-off    +7.3     0         +5.3    0         0      15,857 (24)
signoff-release-2.0    partition  detail rt   -5.7     .         +10.1   0         10     15,857 (25)
signoff-release-2.0    top        routed ECO  +24.1    0         +11.4   0         1      73,475 (26)
signoff-release-2.0    top        routed ECO  +14.7    0         +5.5    0         2      73,475 (27)
signoff-release-2.0    partition  detail rt   -5.7     .         +10.1   0         3      15,857 (28)
signoff-release-2.0    top        sign-off    +18.8    0         +5.5    0         0      73,475 (29)
signoff-release-2.0    partition  routed ECO  -43.8    -84.6     -10.9   0         0      15,857 (30)
signoff-release-2.0    partition  sign-off    +11.2    0         +6.3    0         0      15,857 (31)
signoff-release-2.0    top        routed ECO  -23.6    -23.6     +10.2   0         0      73,475 (32)
signoff-release-2.0    top        sign-off    +21.9    0         +4.9    0         0      73,475 (33)
signoff-release-2.1    top        routed ECO  +29.6    0         +8.0    0         0      73,475 (34)
signoff-release-2.1    top        sign-off    +28.4    0         +7.6    0         0      73,475 (35)
signoff-release-2.1    top        routed ECO  +7.5     0         +12.0   0         0      73,475 (36)
signoff-release-2.1    top        sign-off    +9.2     0         +3.9    0         0      73,475 (37)
signoff-release-2.2    top        routed ECO  +20.0    0         +4.6    0         11     73,475 (38)
signoff-release-2.2    top        routed ECO  +2.0     0         +14.1   0         0      73,475 (39)
signoff-release-2.2    top        sign-off    +10.9    0         +6.7    0         0      73,475 (40)
signoff-release-2.3    top        routed ECO  +22.0    0         +10.3   0         0      73,475 (41)
signoff-release-2.3    top        sign-off    +21.8    0         +5.0    0         0      73,475 (42)
signoff-release-2.3    top        routed ECO  +11.6    0         +6.2    0         0      73,475 (43)
signoff-release-2.3    top        sign-off    +11.6    0         +6.7    0         0      73,475 (44)
=====================  =========  ==========  =======  ========  ======  ========  =====  ===========

Notes to the table:

1. From a trial global route with the clock nets left out.
2. Standard-cell area after synthesis.
3. The top's own standard-cell area after synthesis; the block is
   229.716 x 375.030 um.
4. Die area: 91.584 x 171.720 um at placement, 93.312 x 171.720 um once
   the SRAMs were snapped to the M4 grid.
5. Die area of the trial, 198.6 x 372.6 um; slack and hold after the
   tree, since global route was stopped.
6. Global route of the ECO's full reroute, overflow left to the detailed
   router; the routing stage's own global route had none.
7. Die area: 100.224 x 158.220 um, aspect 1.58.
8. Die area: 212.436 x 345.870 um. Slack and hold after the tree at a
   placement density of 0.45; the routing stage's global route stopped
   after 50 iterations with this overflow.
9. Die area as in note 8. The partition of the same run gave SIGNOFF
   PASS; the top fails on 6 slews and a static drop of 2.18%.
10. Die area as in note 8. The first build with the slew-only second ECO
    round, before the ``axi_clk`` delay stages were made SL; SIGNOFF
    PASS for the top.
11. The late change on the frozen partition of record partition-aspect;
    SIGNOFF PASS of its own configuration.
12. Die area as in note 8. ``make signoff`` in a fresh clone; the
    partition gave SIGNOFF PASS, the top misses hold by 0.45 ps at one
    endpoint.
13. Die area as in note 8. The second ECO round and the final stage
    rebuilt with hold cells beside the registers; sign-off's slack and
    routing checks only.
14. Die area as in note 8. The top of run route-top-hold on the ECO'd
    partition's views; SIGNOFF PASS of its own configuration.
15. Die area as in note 8. ``make signoff`` from an empty build folder
    at the frozen commit; SIGNOFF PASS at both levels and every own check
    passed. Slack is the top's; the partition's is in the record.
16. Die area as in note 8. ``make signoff`` from an empty build folder
    at the release commit, the late change included; SIGNOFF PASS with
    ``--release`` for all four configurations. Slack is the top's.
17. The late change on metal only, on the frozen partition of record
    partition-aspect; SIGNOFF PASS of its own configuration, base layers
    unchanged.
18. Die area as in note 8. ``make signoff`` and ``make handoff`` from an
    empty build folder at the release 1.1 commit, both forms of the late
    change included; SIGNOFF PASS with ``--release`` for all six
    configurations. Slack is the top's.
19. As note 18, again at the commit that changed one comment of the
    metal-only configuration; every figure as in run 18.
20. Release 1.1's layouts timed flat at 0.909 ns with the speed grade's
    constraints; no build.
21. Speed grade 1100 MHz, at 0.909 ns, on the frozen outline; SIGNOFF
    PASS of its own configuration.
22. Speed grade 1100 MHz, at 0.909 ns, on the frozen outline and on the
    views of run 21; SIGNOFF PASS of its own configuration.
23. ``make signoff-1100`` from an empty build folder, finished by a
    second run after the partition GDS fix; SIGNOFF PASS with
    ``--release`` for both grade configurations. Slack is the top's.
24. The repaired RTL at 1000 MHz on the outline fixed at RTL freeze
    (starting utilization 54.8%), with the routed ECO's port leaf
    buffers; SIGNOFF PASS with ``--release``.
25. The repaired RTL at 1100 MHz; slack is the functional WNS at the end
    of global route. Detailed routing left 10 markers after two
    reroutes of their nets, and the stage stopped.
26. The 1000 MHz top on run 24's partition; slack and hold before the
    second routed ECO round's reroute, which held one M2 short through
    three passes, and the stage stopped.
27. The 1000 MHz top built again from synthesis on the views of run
    24's signed-off partition; slack and hold on the first round's
    extraction, before the second round. Its reroute ended with the same
    two M6 shorts in five forms, the last a reroute of every signal net
    on its guides, and the stage stopped.
28. The repaired RTL at 1100 MHz again, with 40 first-pass iterations;
    three markers, and the reroutes did not run (marker nets not found).
    Three other global routes of the grade in the same record stopped
    before detailed routing.
29. The 1000 MHz top of note 27 with its second routed ECO round's new
    nets kept off M6 over the partitions; SIGNOFF PASS with
    ``--release``, the partition's too at the same commit.
30. The grade's partition with the SRAM slivers obstructed for the
    detailed router; no marker, then the first routed ECO round's figures.
    The second round stopped on a crash of the resizer.
31. The grade's partition of note 30 after the grade's ECO patch (late
    port registers to a neighbour leaf, placement estimates for changed
    nets, long-wire repeaters); SIGNOFF PASS with ``--release``.
32. The grade's top on note 31's partition after its third routed
    round: one wire that the second round's split left on the spine's
    lower layers (record signoff-release-2.0).
33. The same top after the fourth round (constraints read again over
    the routed parasitics, one long-wire repeater, two hold buffers);
    SIGNOFF PASS with ``--release``.
34. The 1000 MHz top of release 2.1, from synthesis on the mended RTL
    and release 2.0's partition, after its second routed round (the
    third attempt of that round, with two free sites beside each new
    cell; the first two held one M2 short in the spine).
35. That top's sign-off record run; figures of the release run in
    record signoff-release-2.1.
36. The grade's top of release 2.1, from synthesis, after its second
    routed round; the third and fourth rounds had nothing to repair.
37. That top's sign-off record run.
38. The 1000 MHz top of release 2.2, laid out again from the tree stage
    with both delay chains sized against the balance target, in its
    second routed round: slack and hold on the first round's extraction;
    the round's reroute ended with 11 violations and the stage stopped
    (record signoff-release-2.2).
39. The grade's top of release 2.2, from the same tree stage, after its
    second routed round; the third and fourth rounds had nothing to
    repair.
40. That top's sign-off record run; SIGNOFF PASS with ``--release`` in
    record signoff-release-2.2.
41. The 1000 MHz top of release 2.3, from an empty build folder with the
    M3 tracks beside the partitions' sides obstructed, after its second
    routed round: the first round's full reroute ended with three M6 and
    M7 shorts over ``u_part_sw``, and the second round's first pass
    routed clean (record signoff-release-2.3).
42. That top's sign-off record run.
43. The grade's top of release 2.3, from an empty build folder, after
    its fourth routed round: the first round's full reroute ended with
    three violations, the second round's first pass routed clean, and
    the fourth rerouted two nets clean.
44. That top's sign-off record run; SIGNOFF PASS with ``--release`` in
    record signoff-release-2.3.

Hold is the worse of SS and FF once a tree is built. The partition's
detailed route stopped on SRAM pin access (record cts-partition).

Bench and mutant runs are recorded in bench-core-reset, mutants-first,
mutants-second and late-change-bench, and the hand-off views in handoff.
