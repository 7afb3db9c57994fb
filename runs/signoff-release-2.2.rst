.. ==========================================================================
.. signoff-release-2.2.rst
.. Delay chains sized against the balance target; both tops laid out again
.. from the tree stage
.. ==========================================================================

signoff-release-2.2
===================

Release 2.1's target check failed the ``axi_clk`` tree's mean insertion
at FF at both speeds: 48 ps under its target at 1000 MHz and 37 ps under
at 1100 MHz, against a window of 30 ps (Anther-MMU Specification, section
4.5). The tree stage had sized the ``axi_clk`` delay chain against the
mean of the top's ``clk`` registers on its global-route estimate, while
the target check compares each tree with the target itself on a placement
estimate with the platform's wire RC. Commit ``e0cf875`` sizes both
chains against the target, on both measures (Specification, section 4.5).
This run lays both tops out again from the tree stage, on release 2.1's
placed tops, in a clone of ``e0cf875`` whose build folder held release
2.1's databases. The partitions are not laid out again. Thread counts:
tops 6, as in release 2.1.

Tree stage
----------

Each candidate chain was measured on both measures; the stage log lists
every candidate (a label ending in ``1`` is the chain with one more stage
in that size). Offsets from the target in ps, planned (the target
check's measure) and routed (the global-route estimate), SS and FF:

==========  ==============================  ==============================
Clock       1000 MHz                        1100 MHz
==========  ==============================  ==============================
``clk``     4 L stages (as in 2.1);         5 L stages, the newest
            planned -9.7 / -17.2,           BUFx6f; planned +4.7 / -9.5,
            routed +4.2 / -16.1             routed +15.6 / -10.9
``axi_clk`` 19 SL stages (17 in 2.1), the   20 SL stages (18 in 2.1), the
            newest BUFx8; planned +0.1 /    newest BUFx6f; planned +12.4
            -30.0, routed +34.1 / +4.8      / -23.7, routed +29.0 / -4.4
==========  ==============================  ==============================

Timing repair and legalisation after the sizing moved the ``axi_clk``
registers later by 11 ps at SS and 8 ps at FF at 1000 MHz, and by 12 and
8 ps at 1100 MHz, on the planned measure. The stage's summary then reads
``axi_clk`` +11.2 / -22.2 ps at 1000 MHz and +24.9 / -15.3 ps at 1100
MHz. The target check on the two tree-stage databases::

    PASS  axi_clk SS insertion 444 to 529 ps, skew 86 ps, mean 480 ps, +11 ps from the target
    PASS  axi_clk FF insertion 283 to 338 ps, skew 55 ps, mean 306 ps, -23 ps from the target
    PASS  axi_clk SS insertion 457 to 541 ps, skew 84 ps, mean 493 ps, +25 ps from the target
    PASS  axi_clk FF insertion 291 to 345 ps, skew 54 ps, mean 314 ps, -16 ps from the target

(1000 MHz, then 1100 MHz), with ``clk`` at -10 / -19 ps and +5 / -11 ps.
A first run of the stage at the same code with other comments gave the
same figures; its databases were not kept.

On the routed measure the ``axi_clk`` registers now lie 30 to 40 ps after
the target at SS. The later ``axi_clk`` gave the paths from ``clk`` into
the AXI4-Lite slave less hold: the global-route stage added 393 hold
buffers at 1000 MHz (165 in release 2.1) and 239 at 1100 MHz (144).

1000 MHz top
------------

Global route: no overflow; setup +29.0 ps and hold +12.0 ps on its
estimate after repair (+74.0 and -9.2 ps before). Detailed route: no
violation. First routed round (slew, setup and hold repair, whole block
rerouted): on the routing stage's extraction setup +5.7 ps, hold +7.5 and
+6.1 ps at SS and FF, 33 slew misses; after repair +10.2, +15.4 and
+15.0 ps; 245 cells added, 13,612 nets rerouted. The router fell from
8,435 violations to 1 in 22 iterations and kept that one for the next 40:
an M2 spacing between ``u_pool_totals/net9502`` and the partition
``u_part_se`` at x 112.199 um, 13 nm from the partition's west edge.

Second routed round: on the first round's extraction setup +20.0 ps,
hold +4.6 and +5.4 ps, 20 slew misses; 21 slew buffers and 8 hold cells
beside registers (hold to +10.1 and +10.3 ps). Its incremental reroute:

=====  ===============================================  ===================
Pass   Nets                                             Violations
=====  ===============================================  ===================
1      the changed nets and ``net9502``, 15 iterations  2,384 to 3
2      the markers' nets, kept ones too, and the nets   160 to 3
       of the hold cell on a marker's net, moved four
       sites; 15 iterations
3      every signal net on its held guides, no limit    9,645 to 11 in 16
                                                        iterations (45 min)
=====  ===============================================  ===================

The three markers of passes 1 and 2 were the same: M2 spacing between
``net8268`` (a port buffer's 140 um net up the spine to
``u_south_ports/part_rel_handle[67]``) and ``u_part_se`` at x 112.199 um,
y 106.4 and 113.5 um, and an M2 short between ``u_pool_totals/_0378_``
(a scan connection across ``u_north_ports/part_ing_desc[65]``'s row) and
that register's new hold net at (102.16, 201.10) um. Pass 3 left those
three, two more M2 spacings of ``u_south_ports/net9422`` against
``u_part_se`` at the same x, and six M6 and M7 shorts and a V6 cut
spacing between x 97.3 and 98.1 um, at the west partitions' east edge.
The stage stopped (``top_eco: detailed route left 11 violations``) and
wrote no database.

Every spacing marker lies on M2 at x 112.199 um, where a wire turning to
the spine's easternmost M3 track (x 112.185 um in the track grid of
``5_3_eco.odb``, 27 nm from the partition's edge at 112.212 um) ends
13 nm from the partition's M2 obstruction; the first round ended on the
same kind of marker. The spine
now holds more cells than in release 2.1 (393 hold buffers at global
route, against 165), since the later ``axi_clk`` takes hold from the
paths out of the ``clk`` registers. No fix was tried in this run: the
cause lies in the routing stage's use of the tracks beside the
partitions, and a new routing run of the top takes about two and a half
hours to the second round. The 1000 MHz block therefore stays release
2.1's layout, which signs off and whose ``axi_clk`` tree misses its
target at FF by 18 ps.

1100 MHz top
------------

Global route: no overflow; setup +25.1 ps and hold +11.8 ps on its
estimate after repair, with 239 hold buffers. First routed round: on the
routing stage's extraction setup +8.9 ps, hold +2.9 and +6.9 ps, 14 slew
misses; after repair +8.9, +15.6 and +15.1 ps. Its router fell to one
M7 short in the spine (``net11855`` against ``u_pool_totals/net9599``)
and kept it to the end. Second round: on the first round's extraction
setup -14.6 ps at one endpoint, hold +7.1 and +9.6 ps, 4 slew misses;
the flavour swaps took setup to +1.9 ps, and three hold cells beside
registers took hold to +14.2 and +14.3 ps; 11 cells added, 2 swapped in
flavour, 24 nets rerouted, the first pass clean at its third iteration
(732, 8, 0). The third and fourth rounds read setup +2.0 ps and hold
+14.1 and +14.3 ps and had nothing to repair. The final stage's own
extraction gives the same slacks and the registers' mean clock arrival:
``clk`` 458.7 ps at SS and 287.1 ps at FF, ``axi_clk`` 492.8 and
311.8 ps.

Sign-off
--------

The record run (``signoff run signoff/anther_mmu_1100.toml --record
--only bench,size,placement,routing,power,slack,constrained,exceptions``,
``-j 4``) wrote the grade top's figures to ``runs/signoff.csv`` (commit
``80a748c``). Then ``make grade-signoff-top GRADE_SIGNOFF_THREADS=6`` at
``80a748c``::

    PASS  frozen       3 of 3 items passed, 70 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_mmu_1100: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the grade's top (slack and skew in ps), against release 2.1's:

======================  ====================  ====================
Figure                  release 2.2           release 2.1
======================  ====================  ====================
setup at SS             +10.9                 +9.2
hold at SS / TT / FF    +6.7 / +10.2 / +9.1   +3.9 / +6.5 / +5.3
port skew               26.0 (clk)            23.4 (clk)
clock skew, slew at TT  37.6, 50.2            32.4, 50.1
worst slew at SS        303.1 (limit 320)     299.7 (limit 320)
static drop             1.103%                1.103%
power (workload, TT)    339.04 mW             339.05 mW
cells placed            11,382                11,239
wire length             385,906 um            387,940 um
frozen                  0 changes             0 changes
======================  ====================  ====================

The sign-off's clock check reads the registers' mean arrival at SS as
458.7 ps for ``clk`` and 492.8 ps for ``axi_clk``, and at FF 287.1 and
311.8 ps: on the routed block the ``axi_clk`` registers now arrive 34 ps
after the ``clk`` registers at SS and 25 ps after them at FF (release
2.1's grade top: 21 and 16 ps after). The 1000 MHz levels and the grade's
partition were not signed off again; their layouts are unchanged.

Own checks and hand-off
-----------------------

``make grade-checks THREADS=4`` ran the own checks on the grade's
sign-off outputs::

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 784 flops (14470 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING PASS: worst slack in ps func setup 10.9, func SS hold 6.7, shift setup 6951.6, shift SS hold 6.7, func FF hold 5.8, shift FF hold 5.8
    TARGETS FAIL partition: starting utilization 54.8% in scan.odb, not 53.0 +/- 1.0%
    TARGETS PASS top: SLVT 12.6%, pin sides, clock trees at SS and FF

with the top's trees at ``clk`` +5 / -11 ps and ``axi_clk`` +25 / -16 ps
from their targets of 468 and 330 ps at SS and FF. ``make handoff-1100``
wrote the grade's hand-off from the new block, and its check passed (23
files). The make target ``grade-checks`` returned an error, on the
partition's utilization.

Not done
--------

- The 1000 MHz top was not finished: its second routed round stopped
  with 11 router violations, and no fix was tried. Its sign-off, own
  checks and hand-off were not run again; they stand as release 2.1's.
- The partitions were not laid out or signed off again; their layouts
  are release 2.0's.
- A run of the whole release from an empty build folder at one commit.
