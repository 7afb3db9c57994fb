.. ==========================================================================
.. signoff-release.rst
.. make signoff of release 1.0 from an empty build folder
.. ==========================================================================

signoff-release
===============

``make signoff THREADS=6`` ran once in a fresh clone at commit
``c948d04`` with an empty build folder. At that commit the target builds
the frozen partition and top, the patched copy of the sources, the ECO'd
partition and the ECO'd block. It then runs the sign-off command with
``--release`` on all four configurations, the own checks, and flat timing
with the ECO'd partition. The run took 2 h 40 min (9,578 s) and ended
with exit status 0. Release 1.0 is this commit (``c948d04``).

1. Verdicts
-----------

The run printed::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.5,
      shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)
    TARGETS PASS partition: SLVT 11.7%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 10.4%, pin sides, clock trees at SS and FF
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6927.3,
      shift SS hold 16.5, func FF hold 6.4, shift FF hold 6.4 (inputs routed netlists and extracted parasitics)

The second flat timing line is the block with the ECO'd partition. The
two ECO'd configurations also ran bench and gate simulation from the
patched copy, where the bench test ``demotion`` finds its case table, and
both passed (SIGNOFF PARTIAL, 2 checks each). With ``--release`` the
command compares every configuration's figures with its row in
``runs/signoff.csv``, and every record check passed. The command refuses
``--record`` in a release run, so this run wrote no rows.

2. Figures
----------

The frozen levels gave the figures of record signoff-frozen, and the ECO
stage wrote the report of record late-change-eco, line for line. The
four configurations are compared in the following table, slack in ps.

==========================  ==========  ==========  ===========  ==========
Figure                      partition   block       ECO'd        ECO'd
                                                    partition    block
==========================  ==========  ==========  ===========  ==========
setup at SS                 +15.0       +9.1        +14.4        +9.1
setup at FF                 +222.7      +123.9      +221.4       +123.9
hold at SS                  +20.6       +16.5       +19.6        +16.5
hold at FF                  +6.0        +13.1       +6.0         +13.1
cell area (um2)             3,281.1     2,175.1     3,287.2      2,175.1
wire length (um)            226,777     383,848     231,297      383,848
static drop (VDD)           0.380%      0.996%      0.380%       0.996%
==========================  ==========  ==========  ===========  ==========

The ECO'd partition's goals read 49 cells added (at most 49), none
removed or moved, and 214 nets rerouted (at most 230). Its ECO used 46
spare cells. The ECO'd block's ``[frozen]`` table read no change of
placement or wiring against the frozen block.

Flat timing across both levels is given in the following table, in ps.

=================  ==========  ==========
Figure             frozen      after ECO
=================  ==========  ==========
func setup, SS     +9.1        +9.1
func setup, FF     +123.9      +123.9
hold, SS           +16.5       +16.5
hold, FF           +6.0        +6.4
shift setup, SS    +6,948.5    +6,927.3
=================  ==========  ==========

The worst hold at FF ends at an SRAM's write mask pin in a partition
(``u_part_sw`` before and ``u_part_nw`` after the ECO,
``g_lane[0].u_record.g_sram[3]...wmask_in[61]``). The SRAM model is
typical only, so that figure rests on the derated typical view. The
worst paths into and out of each partition and the port budget table are
in record flat-timing-eco, whose inputs this run rebuilt with the same
figures.

3. Not checked here
-------------------

``make handoff`` is not part of ``make signoff`` and was not run in this
clone. Its two stages were written and checked in the working checkout
(record handoff). The replacement case of review row 28 is an
architecture question and no check covers it.
