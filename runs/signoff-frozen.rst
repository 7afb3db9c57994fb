.. ==========================================================================
.. signoff-frozen.rst
.. make signoff from an empty build folder, block freeze
.. ==========================================================================

signoff-frozen
==============

``make signoff THREADS=6`` ran once in a fresh clone at commit
``f6b671b`` with an empty build folder. It built the partition and the
top from synthesis to GDS, with the hold cells of run route-top-hold in
the top's second ECO round, ran the sign-off command on both levels, and
then the own checks. The partition stages ran at eight threads and the
top's at six. The run took 2 h 0 min (7,196 s) and ended with exit
status 0. The block is frozen at this commit.

1. Verdicts
-----------

The run printed::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.5,
      shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)
    TARGETS PASS partition: SLVT 11.7%, pin sides, clock trees at SS and FF
    PASS  clk SS insertion 346 to 468 ps, skew 121 ps, mean 411 ps, +3 ps from the target
    PASS  axi_clk SS insertion 385 to 461 ps, skew 77 ps, mean 417 ps, +9 ps from the target
    PASS  clk FF insertion 242 to 326 ps, skew 85 ps, mean 283 ps, -4 ps from the target
    PASS  axi_clk FF insertion 245 to 294 ps, skew 50 ps, mean 266 ps, -21 ps from the target
    TARGETS PASS top: SLVT 10.4%, pin sides, clock trees at SS and FF

The top's record check compared its figures with the row of run
route-top-rc and passed (19 of 19 items).

2. Figures
----------

The sign-off figures of both levels are given in the following table.
Slack is in ps.

=============================  ====================  ====================
Figure                         anther_partition      anther_mmu
=============================  ====================  ====================
outline (um)                   100.224 x 158.220     212.436 x 345.870
die area (um2)                 15,857                73,475
synthesized cells              22,195                6,484
cell area (um2)                3,281.1               2,175.1
wire length (um)               226,777               383,848
setup at SS, TT, FF            +15.0, +164.1,        +9.1, +79.8,
                               +222.7                +123.9
hold at SS, TT, FF             +20.6, +10.5, +6.0    +16.5, +16.8, +13.1
slews and loads over limit     0                     0
static drop VDD, VSS           0.380%, 0.368%        0.996%, 0.768%
power (mW)                     74.8                  305.8
SLVT share (own check)         11.7%                 10.4%
DRC, LVS, routing              clean                 clean
=============================  ====================  ====================

The first ECO round of the top wrote the same report as in run
signoff-clean (240 cells added, 12,808 nets rerouted, no router
violation), and the second round the same as in run route-top-hold (four
hold cells, 28 nets rerouted, no violation). The top's slowest check was
DRC (801 s). The worst slew at SS is 314.8 ps, at
``u_south_ports/part_rel_handle[73]``, against the limit of 320 ps.

3. Freeze
---------

The frozen databases are ``build/anther_partition/final`` and
``build/anther_mmu/final`` as this commit's make writes them, with the
views in ``build/anther_partition/views``. The late change starts from
them (records late-change-eco and late-change-block). Later commits
change neither the RTL nor the flow scripts that build the two levels.

4. Not checked here
-------------------

The ECO'd partition and block were not built in this run, since
``make signoff`` at this commit did not yet include them. The hand-off
views were not written.
