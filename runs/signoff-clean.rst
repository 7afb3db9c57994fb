.. ==========================================================================
.. signoff-clean.rst
.. make signoff in a fresh clone, both levels
.. ==========================================================================

signoff-clean
=============

``make signoff`` ran in a fresh clone with an empty build folder, at
eight threads for the partition and six for the top. It was started at
the commit that set the grid, wire RC and port buffers of record
route-top-rc, and built the partition and the top from synthesis. The
partition signed off, and the run was stopped during the top's sign-off,
whose result was known from that record. It was continued at the commit
that made the ``axi_clk`` delay stages SL and added the slew-only second
ECO round (the pending list and documents were updated before its
sign-off step). The continuation rebuilt the top from the clock tree
stage, since only the top's tree and ECO scripts had changed, and ran
the sign-off command on both levels and the own checks. It took 1 h 57
min (6,994 s); the first part took about 2 h 10 min up to the point where
it was stopped.

1. Verdicts
-----------

::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL anther_mmu (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    fail hold/func/SS: -0.000453 ns (at least 0), rel_handle[45] to u_south_ports/part_rel_handle[45]$_DFF_P_/D; 1 of 4867 endpoints miss
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING FAIL: func SS hold -0.5 ps at u_south_ports/part_rel_handle[45]$_DFF_P_/D; shift SS hold -0.5 ps ...

The make stopped at the flat timing check, so the target check was run
after it from the same build::

    PASS  clk SS insertion 346 to 468 ps, skew 121 ps, mean 411 ps, +3 ps from the target
    PASS  axi_clk SS insertion 385 to 461 ps, skew 77 ps, mean 417 ps, +9 ps from the target
    PASS  clk FF insertion 242 to 326 ps, skew 85 ps, mean 283 ps, -4 ps from the target
    PASS  axi_clk FF insertion 245 to 294 ps, skew 50 ps, mean 266 ps, -21 ps from the target
    TARGETS PASS top: SLVT 10.4%, pin sides, clock trees at SS and FF

2. Figures
----------

The top's figures are compared in the following table with those of
record route-top-repeaters.

=============================  ====================  ====================
Figure                         route-top-repeaters   this run
=============================  ====================  ====================
setup at SS (sign-off)         +14.3                 +8.9
hold at SS, FF (sign-off)      +21.1, +3.1           -0.45, +3.5
slews over 320 ps at SS        6                     0
static drop, VDD and VSS       2.12%, 2.18%          0.996%, 0.768%
flat setup at SS               +14.3                 +8.9
flat hold at SS, FF            +14.3, -0.9           -0.5, +3.5
axi_clk mean from target       -20 (SS), -57 (FF)    +9 (SS), -21 (FF)
clk mean from target           +4 (SS), -3 (FF)      +3 (SS), -4 (FF)
top cell area (um2)            2,014.3               2,174.8
wire length (um)               374,420               383,815
SLVT share of the top          10.3%                 10.4%
=============================  ====================  ====================

The partition's figures equal those of record partition-aspect (setup
+15.0 ps at SS, hold +6.0 ps at FF, static drop 0.380%).

3. The hold miss
----------------

The one miss is an input path with no cell but its port buffer::

    0.3580 v input external delay
    0.3616 v rel_handle[45] (in)
    0.3942 v wire8185/Y (BUFx16f_ASAP7_75t_R)
    0.4155 v u_south_ports/part_rel_handle[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.4160   data required time
    -0.0005  slack (VIOLATED)

The first ECO round repaired hold to +16.2 ps at SS and +15.0 ps at FF on
the routed extraction, and its full reroute of the block, clock nets
included, left +0.4 ps at SS by the flow's own report. The port buffer is
already R, the slowest flavour, so no flavour swap adds delay. A second
ECO round that repaired hold with a 3 ps margin (on a copy of this
run's database) ended its incremental reroute with a short on M2 at
x = 94.8 um, y = 3.3 um in the south strip, as the round of record
route-top-rc with a 15 ps margin had at x = 94.1 um, and was not kept.
The fix needs the hold buffers kept out of the strip's pin rows or a
margin in the first round that survives its reroute, and a further
build.

4. Integration figures
----------------------

The least hold slack of the paths between the two clocks, timed at the
top with the partition views and the flow's extraction of this run, is
+37.3 ps from ``axi_clk`` to ``clk`` (``u_reg_bridge/cfg_req_wdata[29]``)
and +46.2 ps from ``clk`` to ``axi_clk`` (``u_axi_slave/s_axi_rdata[29]``),
both at FF; at SS they are +90.4 and +107.1 ps.
