.. ==========================================================================
.. partition-1100.rst
.. Partition of the speed grade, synthesis to sign-off
.. ==========================================================================

partition-1100
==============

The partition of the 1100 MHz grade was built from synthesis on the grade
tree (the late change's RTL, the grade's constraints at 0.909 ns and the
frozen outline) with ``make grade-partition``, eight threads, and signed
off with ``make grade-signoff-partition`` (Anther-MMU Specification,
section 9).

Synthesis gave the same 22,020 cells as the late change's synthesis at
1.0 ns, cell for cell; only the source paths in the attributes differ.
The floorplan took the frozen die of 100.224 x 158.220 um, at 52.6%
starting utilization. Each stage read as follows, slack at SS in ps.

=================  =======  ======  ========  ========  ========  =====
Stage              WNS      TNS     Hold SS   Hold FF   Overflow  SLVT
=================  =======  ======  ========  ========  ========  =====
placement          -26.5    -61.5   +13.8     .         .         10.1%
clock tree         +7.8     0       +23.7     +9.8      .         9.6%
global route       +17.5    0       +24.4     +5.8      0         .
routed, extracted  +10.9    0       +19.2     +6.0      .         10.5%
sign-off           +10.9    0       +19.2     +6.0      .         .
=================  =======  ======  ========  ========  ========  =====

Placement left five failing endpoints, four ``s5_ceiling`` bits and one
``s5_dynamic_base`` bit of lane 0, within 5% of the period. The tree
stage's repair closed them, and the routed database needed no repair
("nothing to repair, routed database passed on unchanged"). Detailed
routing ended with 0 violations in 537 s. The register clock latency at
SS is 174.1 to 227.9 ps (skew 53.9 ps), and 102.7 to 131.3 ps at FF.

The sign-off command passed every check but ``record`` on the first run,
since the configuration had no row in ``runs/signoff.csv`` yet. A run
with ``--record`` gave::

    SIGNOFF PASS anther_partition_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run from the grade tree passed the bench (15 runs, with the demotion
test) and gate simulation (24 runs) at 0.909 ns. The frozen check found
the outline, pins and pin order equal to the frozen partition's. Power
on the workload is 82.09 mW (74.76 mW at 1.0 GHz) and the static drop
0.417%.

The setup classes of section 9.2, timed again on this sign-off's netlist
and parasitics (``make grade-classes``), are given in the following
table, slack in ps.

==============  =========  ======  ======
Class           Endpoints  Before  After
==============  =========  ======  ======
group limits    1,173      -67.0   +10.9
statistics      232        -76.2   +28.7
counter loop    1,366      -53.2   +29.1
ports           542        +16.0   +29.8
register bus    846        -4.4    +36.3
other           1,897      +20.1   +36.5
SRAM reads      61         +195.5  +109.2
SRAM writes     1,396      +346.2  +324.4
==============  =========  ======  ======

The SRAM reads lost 86 ps of margin and keep +109.2 ps. The path from
a record SRAM's read data to ``release_entry`` was not compared cell by
cell with the released one.
