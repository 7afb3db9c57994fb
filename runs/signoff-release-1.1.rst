.. ==========================================================================
.. signoff-release-1.1.rst
.. make signoff and make handoff of release 1.1 from an empty build folder
.. ==========================================================================

signoff-release-1.1
===================

``make -j2 signoff THREADS=6`` and then ``make -j3 handoff`` ran once in a
fresh clone at commit ``417dbc6`` with an empty build folder. At that
commit ``make signoff`` builds the frozen partition and top, the patched
copy of the sources, the all-layer ECO's partition and block, and the
metal-only ECO's partition and block. It then runs the sign-off command
with ``--release`` on all six configurations, the own checks, and flat
timing with each ECO'd partition. The two jobs let the ECO'd partitions
build beside the top. ``make signoff`` took 3 h 17 min (11,812 s) and
``make handoff`` 5 min 3 s (303 s), and both ended with exit status 0. Release
1.1 is this commit (``417dbc6``).

1. Verdicts
-----------

The run printed::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    TARGETS PASS partition: SLVT 11.7%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 10.4%, pin sides, clock trees at SS and FF
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.5,
      shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6927.3,
      shift SS hold 16.5, func FF hold 6.4, shift FF hold 6.4 (inputs routed netlists and extracted parasitics)
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.4,
      shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)
    hand-off check: pass, 23 files in build/handoff/frozen
    hand-off check: pass, 23 files in build/handoff/eco
    hand-off check: pass, 23 files in build/handoff/metal

The reset check also passed (RESET X PASS, 0 outputs unknown in RTL and
netlist). The four ECO'd configurations also ran bench and gate
simulation from the patched copy, where the bench test ``demotion``
finds its case table, and each passed (SIGNOFF PARTIAL, 2 checks). With
``--release`` the command compares every configuration's figures with
its row in ``runs/signoff.csv``, and every record check passed, the
``anther_mmu`` row now recorded from the frozen top included.

2. Figures
----------

The six configurations are compared in the following table, slack in ps.
The metal-only ECO's stage wrote a database byte for byte equal to that
of record late-change-metal.

==================  ==========  ==========  ===========  ==========  ===========  ==========
Figure              partition   block       ECO'd        ECO'd       metal-only   metal-only
                                            partition    block       partition    block
==================  ==========  ==========  ===========  ==========  ===========  ==========
setup at SS         +15.0       +9.1        +14.4        +9.1        +14.8        +9.1
setup at FF         +222.7      +123.9      +221.4       +123.9      +221.8       +123.9
hold at SS          +20.6       +16.5       +19.6        +16.5       +21.2        +16.5
hold at FF          +6.0        +13.1       +6.0         +13.1       +6.0         +13.1
cell area (um2)     3,281.1     2,175.1     3,287.2      2,175.1     3,281.1      2,175.1
wire length (um)    226,777     383,848     231,297      383,848     227,496      383,848
cells added         .           .           49           0           0            0
nets rerouted       .           .           214          0           71           0
==================  ==========  ==========  ===========  ==========  ===========  ==========

The metal-only partition's frozen table read 0 changes on outline, pins,
pin order and base layers, and both ECO'd blocks read 0 changes on
outline, pins, pin order, placement and every layer from M1 to M9.

Flat timing across both levels is given in the following table, in ps.

=================  ==========  ==========  ============
Figure             frozen      all-layer   metal-only
=================  ==========  ==========  ============
func setup, SS     +9.1        +9.1        +9.1
hold, SS           +16.5       +16.5       +16.5
hold, FF           +6.0        +6.4        +6.0
shift setup, SS    +6,948.5    +6,927.3    +6,948.4
=================  ==========  ==========  ============

3. Not checked here
-------------------

The replacement case of review row 28 is an architecture question, and
no check covers it.
