.. ==========================================================================
.. late-change-metal.rst
.. Late change as a metal-only ECO on the routed partition
.. ==========================================================================

late-change-metal
=================

1. Cause and fix
----------------

The late change of record late-change-eco adds 49 cells to the frozen
partition, so it changes the base layers. A partition whose base layers
are in the fab at the freeze needs the same change on metal only: the
same cells in the same places, fill included, with only spare cells
rewired (Anther-MMU Specification, section 8.7).

The all-layer mapping selects each of the 20 ``s5_free_scaled`` bits of a
lane with its own gate, which needs 40 selects and 20 drivers for the
free space of pool L. The metal-only tracer
(``eco/flow/trace_metal_only.py``) moves the lane's choice of pool
instead. It finds the region of the frozen netlist that feeds only the
20 registers (77 gates in lane 0, 84 in lane 1) and the 40 pins of that
region on the lossless decode. Those pins move to a new select net,
``lossless & ~(tag == 1 & BOUNCE)``, or its inverse. The tracer checked
the region's outputs against the patched function on 4,096 random
states, and the sign-off's equivalence check proved the netlist. The
tag, priority and pool-select intercepts stay as in the all-layer plan.

The stage (``eco/flow/metal_only_eco.tcl``, ``make eco-metal`` on four
threads) works on a copy of the frozen final database. It refuses a new
cell and checks after the edits and again before writing that every
cell, fill and taps included, has its frozen master, place and
orientation. It destroys the wires of the nets whose pins changed and
routes them between ``global_route -start_incremental`` and
``-end_incremental`` with ``detailed_route``. Fill is neither removed nor
placed.

2. Builds
---------

The first build placed the decode in the spare cluster nearest the AND
gate that makes lossless, and took the select from that gate's inverter.
Its final report read::

    setup WNS at SS                          11.0
    slew violations                             4

The inverter (``_21843_``) sits 57 um from that cluster at (12.0, 81.0)
um, so its net gained 8 fF of wire. The inverter and the BUFx5 behind it
lie on the group counters' path to ``charge_count``, which lost 32 ps
(43.1 to 11.0 ps). The four slew misses (381 ps against 320) were the
loads of the not-demote net, which a NAND2x1 drove over about 125 um to
three intercepts and the demote inverter.

The second build makes the select root one OA22x2 with both QN inputs on
its A pair and lossless on B1, so the decode needs no inverse. It reads
lossless from the buffer of the decode tree that loses the most pins to
the select (``net3897`` in lane 0, ``net3902`` in lane 1), in the spare
cluster nearest that buffer (7 um in lane 0), and drives the
not-demote net from the cluster's BUFx2. The stage's report::

    registers intercepted                      12
    frozen pins moved                          80
    spare cells used                           26
    cells added                                 0
    cells removed                               0
    cells resized                               0
    cells moved                                 0
    nets rerouted                              62
    of them for pin access                      0
    router violations                           0

The final report read setup +14.8 ps at SS, hold +24.7 ps at SS and
+6.0 ps at FF, and no slew or capacitance miss.

3. Sign-off
-----------

``signoff/anther_partition_metal.toml`` includes the partition's locked
limits and the sections that both forms of the change share
(``signoff/late_change/anther_partition.toml``). Its frozen table keeps
outline, pins, pin order and base layers against the frozen final
database, and its goals bound the cells added, removed, resized and moved
at 0 and the nets rerouted at 80. The run with ``--release`` passed every
check but the record, since ``runs/signoff.csv`` had no row yet. A run of
its own with ``--record`` then printed::

    PASS  frozen       4 of 4 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS anther_partition_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check read 0 changes on each of outline, pins, pin order and
base layers, 0 cells added, removed, resized and moved, and 71 nets
rerouted (62 with changed pins and 9 neighbours). Bench and gate
simulation from ``build/eco_tree`` passed (SIGNOFF PARTIAL, 2 checks).
The figures against the frozen partition and the all-layer ECO are given
in the following table, slack in ps.

========================  ==========  ============  ============
Figure                    Frozen      All-layer     Metal-only
========================  ==========  ============  ============
setup at SS               +15.0       +14.4         +14.8
hold at FF                +6.0        +6.0          +6.0
cell area (um2)           3,281.1     3,287.2       3,281.1
wire length (um)          226,777     231,297       227,496
cells added               .           49            0
spare cells used          .           46            26
nets rerouted             .           214           71
========================  ==========  ============  ============

The block was written again from the frozen top's last ECO round with
the metal-only partition's views and GDS (``make eco-metal-block``,
43 s). ``signoff/anther_mmu_metal.toml`` judges it on the patched RTL
with a frozen table against the frozen block: outline, pins, pin order,
placement and every layer from M1 to M9. A run of its own with
``--record``, reading the partition run above, printed::

    PASS  frozen       21 of 21 items passed, 60 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS anther_mmu_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Every frozen item read 0 changes. Setup is +9.1 ps at SS and hold +13.1
ps at FF, as for the frozen block. Flat timing with the metal-only
partition is in record flat-timing-metal.

4. Timing of the touched nets
-----------------------------

``make eco-metal-timing`` reads the frozen and the metal-only partition
with their sign-off parasitics, one corner a session, and writes the
pins, load, transition and worst slack of every net the plan touches
(``build/metal_partition/timing``). Lines of the SS report::

    lane 0 charge_count                                              56.8
    lane 0 s5_free_scaled                                           122.3
    eco_l0_demote                           7       22.7      180.6      429.1
    eco_l1_select                          26       20.1      160.6      211.0

``charge_count`` in lane 0 went from +43.1 to +56.8 ps, since the lossless
tree sheds the select's pins. The worst transition of a new net is
180.6 ps. At FF no endpoint lost hold, and the worst hold through a
touched net is +35.8 ps. The tables of the specification, section 8.7.2,
come from these reports.

5. Checks of the stage
----------------------

``make eco-metal-selftest`` fed each new check its bad input from
``tests/cases`` and every one failed with its own message: a netlist
whose select the pin moves cannot patch, a plan that differs from the
traced one, a moved output pin, a moved spare pin, a pin moved twice, a
new cell, a resized cell, a moved fill cell and a frozen net left without
a load. ``make eco-metal-plan`` traced the frozen netlist again and gave
the committed plan.

The refactored all-layer stage, with its net and route procedures moved
into ``eco/flow/late_change_checks.tcl``, was run again from the frozen
database on four threads and wrote a database byte for byte equal to
that of record late-change-eco.

6. Not run
----------

No antenna check was run, because the kit's LEF carries no antenna rules.
The spare plan for a next revision was not needed, because spares alone
closed.
