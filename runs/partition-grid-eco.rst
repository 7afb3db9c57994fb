.. ==========================================================================
.. partition-grid-eco.rst
.. Denser M5 grid, repair margins and the incremental ECO
.. ==========================================================================

partition-grid-eco
==================

The partition of record route-partition failed sign-off on setup, two
data slews and the static drop on VSS. This run rebuilt it from the power
grid on the same floorplan, eight threads (``make partition-final
partition-views``), and judged it with ``signoff run
signoff/anther_partition.toml``.

Static drop
-----------

Sign-off fed each rail over its 31 M6 pin shapes and found::

    fail drop/VSS: 1.0101 % (at most 1), 7.07 mV at clkbuf_5_14__f_clk_regs (27.756, 58.32)
    pass drop/VDD: 0.76114 % (at most 1), 5.33 mV at g_lane[1].u_record.g_sram[0]...

Every point above 6 mV lay at x = 27.7 to 28.3 um, where the rows stop
at the halo of the west SRAM column. The M5 pair at x = 28.32 um overlaps
the rail ends at 28.35 um by 30 nm, too little for a via, so the last
via of those rails sat at x = 22.92 um. The rails ran 5.4 um past it to the clock and SRAM clock
buffers at the row ends, which took the drop from 1.3 mV at the via to
7.07 mV. The VDD peak sat in the west-column SRAMs, each crossed by one
M5 pair against two for the other columns.

The M5 strap pitch was halved to 2.7 um. No rail then runs more than one
pitch past its last via, and each record SRAM is crossed by three pairs.
The withheld M6 bands, the M6 straps and the supply pins are unchanged.
Before the rebuild the grid was redrawn on a copy of the routed database
at M5 pitches of 5.4, 3.6 and 2.7 um and solved with OpenROAD's static
analysis and the instance powers of that sign-off run, which gave 1.01%
for the old grid as sign-off did. The worst rail read 0.84 to 1.01% at 5.4 um for any strap
offset, 0.49 to 0.65% at 3.6 um and 0.37 to 0.47% at 2.7 um.

Setup and slew
--------------

The worst setup path of record route-partition starts at a group count
(SDFHx1, 16 fF, 256 ps of slew) 40 um north of its PFC compare and ends
at the PFC state register 35 um back north. It read +7.4 ps at global
route and -18.0 ps extracted. The two slews, 323.6 and 320.9 ps, were on
a group count of lane 1 as well. Repair after global route now keeps a
setup margin of 30 ps and a slew margin of 25%.

Post-route ECO
--------------

The ECO of record partition-eco extracted parasitics in the session that
later wrote its database. Extraction drops the router's 43,644
patches from the database in memory (counted on the routed database of
record route-partition), which matches the 5,788 M2 minimum-area and
2,082 M3 corner-spacing faults that sign-off found there. The stage now
extracts in a session of its own, repairs on that SPEF, reroutes only the
nets whose pins changed or moved, and writes the database before it
extracts again for its report. The final stage reads its result.

Results
-------

The figures of both runs are compared in the following table.

=========================  ==================  ==================
Figure                     route-partition     partition-grid-eco
=========================  ==================  ==================
setup WNS at SS            -18.0 ps            +10.1 ps
hold WNS at SS and FF      +16.0, +4.7 ps      +13.1, +5.9 ps
data slew over 320 ps      2 pins              0 (worst 301 ps)
static drop VDD, VSS       0.761%, 1.010%      0.413%, 0.520%
clock-pin slew at TT       32.8 ps             195.4 ps (fail)
register clock skew at SS  43.8 ps             101.3 ps
router violations          0                   0
wire length                252,866 um          261,912 um
DRC markers of stock kind  11,039              17,281
=========================  ==================  ==================

Global route read -392 ps before repair with scan_en free, +12.5 ps
after two rounds and +30.4 ps in functional mode. Detailed route took 15
minutes with no violation. The routed database read +4.0 ps extracted,
with four pins of one net over the slew limit. The ECO added one slew
and two hold buffers, resized one cell, rerouted 8 nets and kept every
other wire, in 7 minutes with no router violation. Routing, DRC and LVS
passed on its result.

Sign-off failed on clock-pin slew::

    fail slew/func/TT: 195.43 ps (at most 60), u_regs.g_threshold[1].xon_offset_value[1]$_DFF_P_/CLK; 3 of 2961 pins over

The gated leaf of that register bank has sinks on both sides of the west
SRAM column, and its driver is on the east side. Global route laid it on
M2 and M3 round the south end of the column instead of through the
passage between two SRAMs, so three registers met a long M2 and M3 wire.
A leaf of the main tree that crosses the same column grew from about 98
to 180 um, which put its registers about 80 ps after the mean. A scratch
global route of the same database, with the same layer settings and
another set of Liberty files loaded, took both leaves through the
passage, so the detour is the router's choice under congestion and not
a rule (record partition-close).

Sign-off also listed the pending rows for slack, electrical and ir as
having nothing under them, and the record check failed because setup and
wire length moved from the figures in ``runs/signoff.csv``. The ECO's own
report read -16 ps after its reroute with scan_en free, on scan_en to
scan-enable paths at the functional clock that sign-off does not time. A
hold buffer placed on scan_en by its hold repair caused it, and the stage
now repairs and reports the functional and shift states apart.
