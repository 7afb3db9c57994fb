.. ==========================================================================
.. partition-close.rst
.. Clock-pin slew repair in the ECO and the closing sign-off run
.. ==========================================================================

partition-close
===============

The partition of record partition-grid-eco met setup, slew and static
drop, and failed sign-off only on three register clock pins at 195 ps
against the 60 ps limit at TT. This run kept its grid, placement, tree
and routed database and changed the ECO stage. It was judged with
``signoff run signoff/anther_partition.toml``.

Cause
-----

The three pins are on the gated leaf of the ``xon_offset`` registers of
threshold set 1. Its driver is east of the west SRAM column and three of
its nine sinks are west of it. An instrumented copy of the global route
stage printed the leaf's guides after each step. The first full route
already laid it on M2 and M3 round the south end of the column, and the
repair rounds left it there. A scratch route of the same database took it
through the passage between two SRAMs, so the detour is the router's
choice under congestion and can come back after any change upstream. Two
trials in the routing stage did not help. A full global route after the
repair rounds moved timing to -34.1 ps and hold to -13.3 ps, below the
floor for detailed routing. Holding the clock sinks in place during the
repair rounds left the guides as they were.

Fix
---

The ECO now counts register clock pins over 60 ps at SS, which is slower
than the TT corner that sign-off judges, and gives the pins of each such
net a BUFx8 leaf buffer at their centroid, fed from the same net. A first
count without the SRAMs left out flagged their clock pins too, and eight
buffers there cost 25 ps of hold at FF after the reroute. SRAMs are left
out, as sign-off leaves them out. The ECO runs in two rounds, since a
clock buffer moves hold at its registers and only the next round's
parasitics show by how much. Each round writes the SPEF of its result,
which the next round reads.

=============================  ========  ========  ========  =====  ======
ECO step                       WNS SS    Hold SS   Hold FF   Shift  Misses
=============================  ========  ========  ========  =====  ======
routed, extracted              +9.4      +13.0     +3.4      +3.4   7
after 1 clock buffer           +9.4      +13.0     +3.4      +3.4   4
after repair                   +9.4      +13.0     +5.9      +8.2   0
first round, rerouted          +9.4      +13.0     +5.9      +8.2   0
second round                   +9.4      +13.0     +5.9      +8.2   0
=============================  ========  ========  ========  =====  ======

The misses count data pins over their slew limit and clock pins over 60
ps at SS. The first round added the clock buffer, one slew buffer and two
hold buffers, rerouted 8 nets, kept every other wire and took 6 minutes
with no router violation. The second round found nothing to repair and
passed its input on unchanged.

Results
-------

The sign-off figures of the three runs are listed in the following table.

=========================  ===============  ==================  ===============
Figure                     route-partition  partition-grid-eco  partition-close
=========================  ===============  ==================  ===============
setup WNS at SS            -18.0 ps         +10.1 ps            +9.4 ps
hold WNS at SS and FF      +16.0, +4.7 ps   +13.1, +5.9 ps      +13.0, +5.9 ps
data slew over 320 ps      2 pins           0                   0 (worst 300)
clock-pin slew at TT       32.8 ps          195.4 ps            54.6 ps
port skew at SS            27.1 ps          38.1 ps             38.1 ps
register clock skew at SS  43.8 ps          101.3 ps            101.3 ps
static drop VDD, VSS       0.761, 1.010%    0.413, 0.520%       0.414, 0.520%
router violations          0                0                   0
wire length                252,866 um       261,912 um          261,787 um
=========================  ===============  ==================  ===============

Every design check passed: slack, electrical, clocks, ir, routing, DRC,
LVS, equivalence, rtl, bench, gate-level simulation, coverage, mutants,
power and the rest. The run failed only on the pending rows for slack,
electrical and ir, which now have nothing under them, and on the record
check, because setup and wire length moved from the figures in
``runs/signoff.csv``. A scratch copy of the checkout without those three
rows, judged with ``--record`` on the same database, ended::

    SIGNOFF PASS anther_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Open points
-----------

The leaf of the main tree that crosses the west SRAM column is still
about 180 um long and puts its eight registers about 80 ps after the
mean, so the latest register reads 320 ps at SS against the insertion
budget of 300 ps. Setup and hold close with it. The worst clock pin is at
54.6 ps against 60. Both come from tree clusters that straddle an SRAM
column, which the clock tree stage does not yet prevent.
