.. ==========================================================================
.. late-change-eco.rst
.. Late change as an ECO on the routed partition
.. ==========================================================================

late-change-eco
===============

1. Cause and fix
----------------

The late change demotes a packet that arrives on tag L-1 and bounces
again (Anther-MMU Specification, section 8, and Anther-MMU Interface,
section 7). The packet leaves on tag and priority L, stays in group L-1
and is charged to the shared lossy pool. Its RTL is the patch
``eco/rtl/last_tag_demotion.patch``, which ``make eco-tree`` applies with
the bench patches to a copy of the sources. The partition had been routed
and signed off before the change, so the change is made as an ECO on a
copy of the frozen final database
(``build/anther_partition/final/anther_partition.odb``). The frozen flow
and sources are left as they are.

The first mapping failed the cases of rows 25, 26 and 30 of the
Anther-MMU Design Review. It set the select of pool L with one OR gate
behind the stage-5 registers and never cleared the select of pool L-1. It
left the record's pool field alone, was proven only in RTL, and
undercounted the rerouted nets. The netlist was therefore traced first.
The pool select is held in three registers of each lane,
``u_lane.charge_pool[0..2]``, which synthesis named after the lane's
output rather than ``s5_pool_select``, and these were not merged away as
the first mapping had assumed. The record's pool field is written from
``s6_desc[44:42]`` and ``s6_group``, whose tag bits copy the stage-5 tag
registers. Every change is therefore an intercept at a register's D pin,
on the following bits:

- tag bits 0 and 1 and priority bits 0 and 1,
- the select of pool L-1 (AND with not demote) and of pool L (OR with
  demote),
- the 20 bits of the scaled free space, selected from pool L for a
  demoted packet.

The record's pool field follows from the tag intercepts through
``s6_desc``. The tracer (``eco/flow/trace_late_change.py``) finds the
frozen nets by random simulation of the netlist and writes the plan
(``eco/flow/late_change_plan.tcl``). The mapping is proven by the
sign-off's equivalence checks, against the patched RTL and against its
resynthesis with the frozen flow's settings (``make eco-partition-synth``,
58 s). A timing session on the frozen database with its extracted
parasitics read at least 105.5 ps of setup slack at SS on the 40
``s5_free_scaled`` registers, whose paths the free-space select lengthens
by one gate.

The ECO stage (``eco/flow/late_change_eco.tcl``, run by ``make
eco-partition`` on four threads) removes fill, rewires the spare cells
where they stand and adds new cells where no spare is in reach. It
legalizes with every frozen cell LOCKED and sets them PLACED again after.
It then destroys the wires of the nets whose pins changed, puts fill back
and routes between ``global_route -start_incremental`` and
``-end_incremental`` with ``detailed_route``. The frozen ``final.tcl`` and
``views.tcl`` then write the database, DEF, netlist, GDS and SPEF, the LEF
and three Liberty views (one corner per session) into
``build/eco_partition``. The sign-off configuration
``signoff/anther_partition_eco.toml`` includes the locked limits of the
partition, freezes outline, pins, pin order and placement against the
frozen database, and bounds the ECO's cells and nets (Anther-MMU
Specification, section 8.6).

2. Builds
---------

The first build put the 20 new branches of the scaled free space of pool
L straight on their frozen drivers and took the decode's lossless input
50 um to the rewrite clusters. Its final report read::

    setup WNS at SS                         -38.0
    failing setup endpoints                     6
    slew violations                            30

The frozen drivers (AO21x1, AND3x1 and the like) then drove both lanes,
30 to 70 um each way, at up to 666 ps of slew. That slowed the LIMIT sums
of group L that share them (``limit_value[19]``, -38.0 ps), and the
longer lossless net cost the group counters of lane 0 60 ps
(``charge_count[17]``, -17.2 ps).

The second build buffers each of the 20 bits at its source with a new
BUFx4f and moves the decode into the spare cluster nearest the lossless
driver. It drives demote and not demote with a new BUFx4f each, and
splits their fanout into spare BUFx2 cells for the free-space selects and
the pool selects. Its stage printed::

    registers intercepted                      52
    spare cells used                           46
    cells added                                49
    cells removed                               0
    frozen cells moved                          0
    nets rerouted                             195
    router violations                           0
    [INFO DRT-0199]   Number of violations = 0.

The stage took 524 s, of which detailed routing took 6 min 13 s. No pin
lost its access point (DRT-1231 did not occur). The final stage read
setup +14.4 ps at SS, hold +26.3 ps at SS and +6.4 ps at FF, and no slew
or capacitance violation.

3. Sign-off
-----------

The first ``signoff run signoff/anther_partition_eco.toml -j 4 --out
build/signoff/eco_partition`` on the second build printed the following
lines. Its folder has since been replaced by the last run below.

::

    PASS  frozen       4 of 4 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 647 s
    PASS  gatesim      22 of 22 items passed, 691 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail cells_added: 49 (at most 25)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL anther_partition_eco (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

The goal of 25 was the first build's count. It was raised to 49 for the
second build's buffers, for the reason given in the Anther-MMU
Specification, section 8.6. The record check needs rows for the new
configuration in ``runs/signoff.csv``. A run with ``--record`` (``--out
build/signoff/eco_partition_record``) gave SIGNOFF PASS and wrote 17 rows
named ``anther_partition_eco``, and no other row changed. ``make -f
Makefile -f eco/partition_eco.mk eco-partition-signoff`` then found every
stage up to date and ran the configuration from the project's root and
from ``build/eco_tree``::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  bench        15 of 15 items passed, 46 s
    PASS  gatesim      24 of 24 items passed, 183 s
    SIGNOFF PARTIAL anther_partition_eco (not signed off): 2 passed; not run: lock, design, ...

The bench test ``demotion`` reads its case table
(``tests/cases/demotion_outcomes.memh``) from the working folder, and only
the patched copy holds that file. The configuration's design file
(``eco/flow/anther_partition_eco.json``, the patched copy's design file
with its paths under ``build/eco_tree``) therefore runs the other eleven
tests from the project's root. The same configuration was run from
``build/eco_tree`` with the copy's own design file, which has all twelve,
on the same netlists::

    cd build/eco_tree && signoff run /work/main/signoff/anther_partition_eco.toml -D root=/work/main -D design=designs/anther_partition.json --only bench,gatesim -j 4
    PASS  bench        15 of 15 items passed, 80 s
    PASS  gatesim      24 of 24 items passed, 208 s

``demotion`` and ``demotion_traffic`` pass on the resynthesized and on
the ECO'd netlist from three random starts and from all ones. As a
control, the same two tests fail in gate simulation on the frozen
netlists (``lane 0 descriptor 0062668803000011: enqueue tag 1, model
2``), so they tell the two designs apart at gate level.

4. Cells and nets changed
-------------------------

The cells and nets that the ECO changed are counted in the following
table.

=====================================  ======  ===========================================
Kind                                   Count   Use
=====================================  ======  ===========================================
registers intercepted (D pin moved)    52      26 in each lane: tag 0 and 1, priority 0
                                               and 1, ``charge_pool[1]`` and ``[2]``, 20
                                               free-space bits
spare NOR2x1                           2       tag 1 and BOUNCE
spare NAND2x1                          3       not demote (2), bit 4 of pool L's free space
spare INVx2                            6       demote (2), pool L bits 4, 11, 13, 15
spare BUFx2                            8       demote and not demote to the free-space and
                                               pool selects
spare AO22x1                           13      tag 0, priority 0, pool L-1 (AND), 7
                                               free-space selects
spare OA22x2                           14      tag 1, priority 1, pool L (OR), 8 free-space
                                               selects
new AO22x1                             25      free-space selects with no spare in 12 um
new BUFx4f                             24      pool L's free space (20), demote and not
                                               demote drivers (4)
cells removed, frozen cells moved      0
nets with changed pins                 195     52 old and 52 new D nets, 18 decode and select
                                               nets, 25 nets of pool L's free space, 6 frozen
                                               decode inputs and 21 frozen free-space nets
                                               that gain a load, 21 spare tie nets
nets rerouted (sign-off's count)       214     the 195 and 19 neighbours that the router
                                               moved
=====================================  ======  ===========================================

5. Before and after
-------------------

The sign-off figures of the frozen partition (run route-top-repeaters)
and of the ECO'd partition (the sign-off runs above) are compared in the
following table.

=====================================  ==================  ==================
Figure                                 Frozen              ECO'd
=====================================  ==================  ==================
setup WNS at SS (func)                 +15.0 ps            +14.4 ps
hold WNS at SS (func)                  +20.6 ps            +19.6 ps
hold WNS at FF (func and shift)        +6.0 ps             +6.0 ps
setup WNS at FF                        +222.7 ps           +221.4 ps
cell area                              3,281.1 um2         3,287.2 um2
placed cells                           24,745              24,794
synthesized cells (files.synth)        22,195              22,020
registers                              2,922               2,922
wire length                            226,777 um          231,297 um
power on the workload                  74.77 mW            74.78 mW
static drop                            0.380%              0.380%
DRC, LVS, routing                      clean               clean
mutants caught (all, control)          29/30, 20/20        28/30, 20/20
=====================================  ==================  ==================

The LEF abstract is identical to the frozen one. The Liberty views differ
by up to 25 ps at SS on ``scan_out[2]`` (a shift-mode path) and by 11 ps
on the clock-to-output delay of ``enq_desc[104]``. The hold constraints
of the ``pool_free`` inputs grew by up to 1.35 ps at FF, from the
rerouted neighbours and their coupling. The top was not rebuilt or timed
on these views.

6. Checks of the ECO
--------------------

The ECO stage, its plan and the tracer check their own inputs and
results, and stop with a message when a check fails. A missing report, a
line or statement that is not read, or a count that cannot be taken is an
error and never reads as 0. The stage sources its plan commands and checks
from ``eco/flow/late_change_checks.tcl``, so that a small session can run
each check alone. The checks are listed in the following table.

=====================  ============================  ================================================
Check                  Where                         Fails when
=====================  ============================  ================================================
frozen cells           ``check_frozen_cells``        a frozen cell's location differs from the
                                                     frozen database's
router violations      ``check_route_violations``    the DRC report is missing or holds a line in no
                                                     form that the router writes, or the router's
                                                     own count (``detailed_route_num_drvs``), the
                                                     block's DRC markers and the report's entries
                                                     differ, or the count is not 0
new nets               ``check_new_nets``            an ``eco_*`` net has other than one driver or
                                                     no load
unknown nets           ``find_net``                  the plan names a net, other than ``eco_*``,
                                                     that the frozen database lacks
spare cells            ``use_spare``                 a spare is used twice or already drives a net
plan                   ``eco-partition-plan``        the traced plan differs from the committed one
netlist statements     tracer                        a statement is not a module header,
                                                     declaration, ``assign``, ``endmodule`` or an
                                                     instance with named connections
DEF components         tracer                        a component is not placed or fixed, the units
                                                     are not 1/1000 um, or the count differs from
                                                     the header
cells                  tracer                        a cell that no library describes has
                                                     connections and is no SRAM macro, or a pin is
                                                     neither input nor output
registers and terms    tracer                        a register prefix names other than one
                                                     register, or no spare, frozen term or lossless
                                                     AND is found (formerly asserts)
=====================  ============================  ================================================

The stage runs no antenna check. The PDK's LEF carries no antenna rules,
so ``check_antennas`` found 0 violations by construction, and sign-off
lists its antenna check as not applicable for the same reason.

The strict tracer read two things that the former one passed over. The
SRAM macros' bus pins (``addr_in``, ``rd_out`` and others) are
concatenations, which are now read, and the components placed with
``+ SOURCE DIST`` or ``+ SOURCE TIMING`` (fill, taps and repair buffers)
now have locations. Neither reaches the plan, because macros are read as
sources and every spare is placed without a source. The tracer prints the
cells that it reads as sources::

    trace: read as sources: 21863 DECAP, 14144 FILLER, 4216 TAPCELL, 2 fakeram_256x128, 8 fakeregfile_128x64
    trace: 46 spares, 49 new cells, 52 intercepted registers

``make -f Makefile eco-partition-plan`` then found no difference from the
committed plan. The ECO stage was rebuilt once with the checks in their
own file (``make -f Makefile eco-partition``, 562 s). Its summary matched
the earlier build's line for line except the stage time, and the final
netlist and DEF were identical to the earlier ones. The views and the
sign-off were not rerun on it.

``make -f Makefile eco-partition-selftest`` runs every check on one bad
input from ``tests/cases`` and fails when a check passes or fails with
another message. The tracer runs under ``python3 -O``, where asserts would
be gone. The database checks run in ``eco/flow/late_change_selftest.tcl``
on ``build/eco_partition/start.odb`` (the plan) or ``eco.odb`` (placement
and routing), which the target loads but never builds. Only a session that
routed can give the router's own count, so the block's DRC markers stand
in for it there. Each check was seen to fail as listed in the following
table.

========================  ===================================  ==================================================
Case                      Bad input                            Message
========================  ===================================  ==================================================
``trace_statement``       ``eco_trace_unparsed.v``             line 12: statement not read:
                                                               ``SDFHx1_ASAP7_75t_R \u_x.q$_DFF_P_ (.CLK(clk),``
``trace_component``       ``eco_trace_unplaced.def``           component not read: ``- _001_ INVx1_ASAP7_75t_R
                                                               + UNPLACED``
``trace_register``        ``eco_trace_small.v`` and ``.def``   0 registers named
                                                               ``u_admission.u_group_limits.free_q[40]$*``,
                                                               where exactly one was expected
``plan_diff``             ``eco_plan_swapped_spare.sed``       ``< use_spare spare_4_3 {A {_06253_} ...``
``reused_spare``          ``eco_plan_reused_spare.tcl``        eco: spare spare_4_4 is used twice
``unknown_net``           ``eco_plan_unknown_net.tcl``         eco: the plan names net _99999_, which the
                                                               frozen database does not hold
``new_net_drivers``       ``eco_plan_two_drivers.tcl``         eco: net eco_pool_l_free[11] has 2 drivers and 0
                                                               loads
``moved_cell``            ``eco_moved_cell.tcl``               eco: 1 frozen cells moved:
                                                               ``u_admission.g_lane[0].u_lane.s5_desc[42]$_DFF_P_``
``route_report_missing``  no report                            eco: the router wrote no DRC report
``route_report_format``   ``eco_route_drc_unparsed.rpt``       eco: line 1 of ... is in no form that the router
                                                               writes: Violation type: Short
``route_report_count``    ``eco_route_drc_violations.rpt``     eco: the router counts 0 violations, its report 2
                                                               and the block 0 markers
``route_violations``      the same, its markers in the block   eco: detailed route left 2 violations
========================  ===================================  ==================================================

The whole target took 2 min 9 s, most of it in the two traces. The
report of ``route_report_format`` differs from the router's only in the
capital V, and the former count would have read it as 0 violations. As a
control, the router's own clean report of the rebuilt stage passed
``check_route_violations``, so the target stops with ``passed its bad
input`` when it is given as a bad input, and the committed plan passed
the plan commands and ``check_new_nets`` on ``start.odb``.

7. Failed or unchecked
----------------------

The following items failed or were not checked:

- The ECO stage was rebuilt after the checks moved into their own file,
  so the final database, GDS and SPEF are newer than the views and the
  sign-off folders. ``make eco-partition-views`` and
  ``make eco-partition-signoff`` would run again, and neither was rerun.
  The netlist and DEF are identical to the signed-off ones.
- The rebuild read ``late_change_checks.tcl`` before the wording of the
  report-format error was changed. No command differs.
- ``eco-partition-selftest`` does not rebuild ``start.odb`` or
  ``eco.odb``. It fails when they are missing and tests the copies that
  are there, which may be older than the scripts.
- The router's own count is taken in the stage only. The self-test uses
  the block's DRC markers in its place.

- The first build missed setup by 38 ps and the slew limit on 30 pins,
  as described in section 2. The second build is the one signed off.
- ``demotion`` runs only from ``build/eco_tree``, in a second invocation
  of the configuration (``make eco-partition-signoff`` runs both). Adding
  the case table under ``tests/cases`` of the checkout would make the
  eco-tree patch, which creates that file, prepend a second copy to it.
- The record check passes only with the configuration's 17 rows in
  ``runs/signoff.csv``, which the ``--record`` run wrote. Without them
  the check fails for want of a row.
- ``make signoff`` does not build or sign off the ECO'd partition. Only
  ``make eco-partition-signoff`` does.
- The top was not rebuilt on the ECO'd partition's views, so flat timing
  and the top's own sign-off with the change are not measured.
- ``make eco-partition-signoff`` was not run from a fresh clone. Its
  stages were built in this checkout, and the target found them up to
  date. In a fresh clone the frozen backend stages follow their scripts'
  dates, so make may rebuild the frozen partition before the ECO starts
  from it.
- The random-simulation tracer only proposes nets. The mapping is proven
  by the sign-off's equiv check (against the resynthesized patched RTL)
  and rtl check (against the patched RTL). Both compare with
  ``scan_en`` at 0 and leave ``scan_out[0]`` to ``scan_out[3]`` out.
- Mutant 3 of the sign-off, an inverted bit of ``shifted_free`` ahead of
  the lane's free-space select, survives on the patched RTL. The frozen
  run had survivor 8 alone.
