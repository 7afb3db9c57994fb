.. ==========================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ==========================================================================

===============================
Anther-MMU Integration Notes
===============================

Anther-MMU is the admission and buffer-accounting block of one 32-port
pipe, and the chip holds four of them. Each block is delivered as one
hard macro, ``anther_mmu``, that contains four instances of the hardened
partition ``anther_partition`` west and east of a north-south spine.
Ports, registers and behaviour are given in the Anther-MMU Interface, and
sizes, latencies and budgets in the Anther-MMU Specification.

The design carries the demotion at the last lossless tag in its own RTL
(Anther-MMU Interface, section 7). It is laid out from synthesis at two
speeds, 1000 MHz (``anther_partition`` and ``anther_mmu``) and the
1100 MHz grade (``anther_partition_1100`` and ``anther_mmu_1100``), on
the outlines, pins and pin order of the layouts of releases 1.0 to 1.2.

Measured figures are those of the 1000 MHz layouts of releases 1.0 to
1.2, from run signoff-clean unless another run is named; section 1.3
gives release 2.3's block, of run signoff-release-2.3. In run
signoff-frozen both levels gave SIGNOFF PASS and flat timing across both levels passed.
That top differs from the one of run signoff-clean by four hold cells
placed beside spine registers (run route-top-hold), so its clock
insertion, grid and drop equal the figures given here, and its worst
hold at SS is +16.5 ps where run signoff-clean read -0.45 ps.

Section 10 lists the figures that rest on estimates.

1. Clocks
=========

1.1 Clock pins
--------------

The block takes two functional clocks, which the chip derives from one
source. ``axi_clk`` is divided synchronously from ``clk`` outside the
block, and its rising edges must be aligned with every other rising edge
of ``clk`` at the block's pins. The block has no clock divider, no
synchronizer and no asynchronous crossing, and every path between the two
domains is timed. In shift mode both pins carry the scan shift clock at
100 MHz from one origin.

The clock pins are listed in the following table. Both are on M5 at the
south end of the spine, where the block's own trees start, and x is the
pin centre from the block's west edge.

=========  ==========  ==========  ============  ======================================
Pin        x           func        shift         Domain
=========  ==========  ==========  ============  ======================================
clk        105.852 um  1.0 ns      10 ns         partitions, spine data path, register
                                                 bus
axi_clk    106.620 um  2.0 ns      10 ns         AXI4-Lite slave
=========  ==========  ==========  ============  ======================================

The block's timing takes both pins as ideal sources with a common origin,
each driven like every other input by a ``BUFx4_ASAP7_75t_R``. The clock
uncertainty of 30 ps for setup and 8 ps for hold covers jitter only, so
the skew between the two pins is left to the chip (section 1.4).

1.2 Insertion delay
-------------------

Each pin drives its own tree in the spine. The ``clk`` tree reaches the
top's 1,810 registers and the ``clk`` pins of the four partitions, and
each partition carries it on to its own 2,958 registers and 10 SRAMs. The
``axi_clk`` tree reaches 88 registers. Both trees are brought to their
target with chains of BUFx4 delay stages, the newest of which may take
another size (Anther-MMU Specification, section 4.5).

The insertion delays from the block's clock pins are given in the
following table, in ps, with the mean in parentheses. Each figure is the
mean of the early and late arrival of the rising edge at a register clock
pin, with the 5% derates of the functional constraints. They were read
with OpenSTA on the final netlists and extraction of both levels of run
signoff-clean, with the partitions' 11,832 registers timed flat. The
means of the top's registers equal those of the sign-off's own clock
check at every corner.

======  ===================  ===================  ===============  ===================
Corner  clk, top registers   axi_clk registers    Partition clk    Partition registers
                                                  pins
======  ===================  ===================  ===============  ===================
SS      327 to 435 (385)     383 to 460 (415)     166 to 192       322 to 411 (359)
TT      250 to 331 (293)     294 to 350 (317)     134 to 154       250 to 324 (280)
FF      207 to 273 (241)     243 to 289 (263)     115 to 134       210 to 275 (235)
======  ===================  ===================  ===============  ===================

Inside a partition, from its own ``clk`` pin driven by a BUFx4, the
registers read 177 to 243 ps at SS (mean 204), 129 to 183 ps at TT (149)
and 103 to 149 ps at FF (119), within the partition's insertion budget of
300 ps at SS. The top's ``clk`` registers read later than the partitions'
registers by 25 ps at SS, 13 ps at TT and 6 ps at FF on average, and the
``axi_clk`` registers later than the top's ``clk`` registers by 31, 25 and
22 ps. These offsets lie inside the block, where sign-off and flat timing
cover them.

1.3 Balance targets
-------------------

At SS and at FF the tree stage balances the top's ``clk`` and ``axi_clk``
registers to one target. The target is the mean latency at the four
partitions' ``clk`` pins plus the partition's insertion, taken as the mean
of the early and late clock tree paths of the partition's timing view at
that corner. A tree counts as balanced when the mean arrival of its
registers lies within 30 ps of the target. At SS the target is 468 ps,
220 ps at the partition pins plus 249 ps from the view (clock tree paths
of 182 and 315 ps), and at FF it is 329 ps, 171 ps plus 158 ps (108 and
208 ps). The target check reads the tree-stage database with placement
estimates and the platform's wire RC. Its figures for the block's layout,
that of run signoff-release-2.3, are given in the following table, in ps.

======  ========  ======  ==================  ======  ======
Corner  Tree      Target  Registers           Mean    Offset
======  ========  ======  ==================  ======  ======
SS      clk       468     412 to 511          458     -10
SS      axi_clk   468     444 to 529          480     +11
FF      clk       329     276 to 348          310     -19
FF      axi_clk   329     283 to 338          306     -23
======  ========  ======  ==================  ======  ======

The tree stage sizes both delay chains against the target on the target
check's measure (Anther-MMU Specification, section 4.5), and both trees
lie inside the window at both corners.

No target is set or checked at TT. In run signoff-clean the routed
partition pins read 166 to 192 ps at SS, against 217 ps on that run's
placement estimate, so chip-level clock planning should use the routed
figures of section 1.2.

1.4 Skew between the clock pins
-------------------------------

Skew between the two pins adds directly to the paths between the
domains, from the AXI4-Lite slave to the register bridge and back. The
least slacks of those paths are given in the following table, in ps.
They were timed at the top with the partition views and the flow's
extraction of run signoff-clean, and again flat across both levels, with
the same result. Shift mode gives the same hold slacks.

==============  =====================================  ======  ======  ======  ========
Paths           Worst hold endpoint                    Hold    Hold    Hold    Setup
                                                       SS      TT      FF      SS
==============  =====================================  ======  ======  ======  ========
axi_clk to clk  ``u_reg_bridge/cfg_req_wdata``         +90.4   +56.4   +37.3   +224.2
clk to axi_clk  ``u_axi_slave/s_axi_rdata``            +107.1  +71.3   +46.2   +432.6
==============  =====================================  ======  ======  ======  ========

A later ``clk`` at its pin takes from the hold slack of the paths from
``axi_clk`` to ``clk``, and a later ``axi_clk`` from that of the paths
from ``clk`` to ``axi_clk``. Moving ``clk`` 30 ps later at its pin
lowered the first slack at FF from +37.3 to +7.3 ps. The chip may
therefore let ``clk`` arrive at most 37 ps after ``axi_clk``, and
``axi_clk`` at most 46 ps after ``clk``, at the block's pins at every
corner. The hold uncertainty of 8 ps is already deducted, and the setup
slacks set no tighter limit.

2. Resets
=========

The block takes one reset for each clock. Both are synchronous and
active low. The block has no reset synchronizer of its own. Each pin is
captured by one entry register on its own clock and timed as data, with
an input budget of 500 ps from the mean clock arrival of the top's
registers, so the chip must drive each pin from a reset synchronizer of
its own on the same clock.

The resets are listed in the following table. Both pins are on M5 on the
south edge.

=========  ==========  ========  ======================================  ===================================
Pin        x           Clock     Registered in the block                 Logic reset
=========  ==========  ========  ======================================  ===================================
rst_n      140.460 um  clk       entry register in ``u_reset_dist``,     counters, thresholds, PFC state,
                                 which also resets the port readies,     pool sizes and enable bits of the
                                 then one register for each partition    partitions and the spine, port
                                 beside its pin and one for each spine   registers, pool totals, core side
                                 group, then the partition's own entry   of the register bridge
                                 register
axi_rst_n  72.012 um   axi_clk   entry register in ``u_reset_dist``,     AXI4-Lite slave and the bridge's
                                 and the pin itself at the slave's       ``axi_clk`` side, traffic continues
                                 handshake registers
=========  ==========  ========  ======================================  ===================================

A reset is taken when it is low at one edge of its clock, and it may be
held low for longer. Either reset may be asserted alone at any time. If
``rst_n`` is low at edge e, the core is in reset after edge e+2 at the
latest. After ``rst_n`` returns high, each lane clears its 2,048 record
entries in 128 cycles before its release port opens. The effects of each
reset, on the ports and on accesses in flight, are given in the
Anther-MMU Interface, section 3.3.

3. Physical integration
=======================

3.1 Outline and pins
--------------------

The block's outline is 212.436 x 345.870 um (73,475 um\ :sup:`2`). Its
pins are on its north and south edges on M5, at least two pitches apart,
and its east and west edges have no pins.

The pin edges are listed in the following table.

=====  ==========================================================  =======
Edge   Groups                                                      Pins
=====  ==========================================================  =======
north  ingress (``ing_*``), PFC (``pfc_xoff``)                     784
south  enqueue (``enq_*``), release (``rel_*``), AXI4-Lite         821
       (``s_axi_*``), resets, scan, clocks
=====  ==========================================================  =======

The data flow of a pipe enters at the north edge and leaves at the south
edge, so the chip's floorplan brings the MACs' ingress side and the PFC
receivers to the north edge and the queue manager and the management bus
to the south edge.

3.2 Layers
----------

The block uses M1 to M7 for signals over its whole outline, and M8 and M9
for power only. Its abstract obstructs M1 to M9 over the whole outline
(record handoff), so chip-level signals route around the block.

3.3 Withheld M6 tracks
----------------------

Every third M6 track over each partition is withheld from the partition
and routed by the block's top level. The buses for the far pair of
partitions run north-south over the near pair on M7, and these tracks
carry their east-west legs to the spine beside the far partition's pins
(Anther-MMU Specification, sections 5.1 and 5.4). They are part of the
block's routing and are not offered to the chip.

The track plan is given in the following table, in the partition's own
coordinates. The M6 pitch is that of the ASAP7 technology LEF.

==================================  ==============================================
Item                                Value
==================================  ==============================================
M6 track k                          y = 0.016 + 0.064 k um (horizontal)
withheld band                       4 adjacent tracks in every 12, tracks 12n+8
                                    to 12n+11
band period                         0.768 um
band position                       y = 0.512 + 0.768 n to 0.736 + 0.768 n um,
                                    n = 0 to 205
withheld tracks in one partition    824, in 206 bands
open in the partition's abstract    y = 0.416 + 0.768 n to 0.832 + 0.768 n um,
                                    the band and the track on each side of it
==================================  ==============================================

The partition places no pin or supply strap on a withheld track or on the
track beside a band. MY mirrors x only, so the bands keep their height in
all four instances, and the partition origins lie at y = 8.640 um (south
row) and y = 178.752 um (north row), multiples of 0.192 um, so every band
falls on the top's M6 tracks.

3.4 Partitions and mirroring
----------------------------

The four partitions are instances of one master and share one outline
(100.224 x 158.220 um), one pin placement and one macro placement. The
master has its pins on its west edge, and each instance is oriented so
that its pins face the spine.

The instances are listed in the following table, with the lower left
corner of each in the block.

===========  ======  ===========  ==================  ===============================
Instance     Number  Orientation  Origin (um)         Lanes of the block
===========  ======  ===========  ==================  ===============================
u_part_nw    0       MY           0, 178.752          0, 1 (pipe ports 0 to 7)
u_part_ne    1       R0           112.212, 178.752    2, 3 (pipe ports 8 to 15)
u_part_sw    2       MY           0, 8.640            4, 5 (pipe ports 16 to 23)
u_part_se    3       R0           112.212, 8.640      6, 7 (pipe ports 24 to 31)
===========  ======  ===========  ==================  ===============================

The 1100 MHz speed grade (``anther_mmu_1100`` on ``anther_partition_1100``,
Anther-MMU Specification, section 9) keeps the outlines, pins and pin
order of the 1000 MHz levels, so it drops into the same slot, with the
same instance origins and orientations. Everything inside the outlines is
built again, the partition's macro placement included, so the grade's
own views must be used with it. Its core clock has a period of 0.909 ns
and its AXI4-Lite clock 1.818 ns, still divided by two and synchronous.

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply, ``VDD``, and its ground, ``VSS``. Its supply
pins are its M9 straps, 39 for each net, 1.6 um wide at a pitch of
5.4 um, over the whole height of the block (y = 0.531 to 345.339 um).
``VSS`` straps are centred at x = 4.0 + 5.4 k um and ``VDD`` straps at
x = 6.0 + 5.4 k um, for k = 0 to 38. The chip must connect both nets to
every M9 strap from above, because the block's drop analysis holds each
strap at the supply over its whole length. The chip's own grid and bumps
ahead of the straps are not part of the block's analysis.

The grids of both levels are listed in the following table. The pitch is
that of one strap pair of ``VDD`` and ``VSS``.

=========  ======  ==========  ========  =========  ===================================
Level      Layer   Direction   Width     Pitch      Where
=========  ======  ==========  ========  =========  ===================================
top        M1, M2  horizontal  0.018 um  every row  spine, channel and port strips
top        M5      vertical    0.120 um  5.4 um     spine, channel and port strips
top        M6      horizontal  0.288 um  5.4 um     spine, channel and port strips
top        M7      vertical    0.544 um  10.8 um    spine and channel
top        M7      vertical    0.544 um  5.4 um     over the partitions, onto their M6
                                                    pins
top        M8      horizontal  1.6 um    5.4 um     whole block
top        M9      vertical    1.6 um    5.4 um     whole block, supply pins
partition  M1, M2  horizontal  0.018 um  every row  whole core
partition  M5      vertical    0.120 um  2.7 um     whole core, onto the SRAMs' M4
                                                    supply bars
partition  M6      horizontal  0.288 um  5.376 um   between the withheld bands, supply
                                                    pins
=========  ======  ==========  ========  =========  ===================================

The partition's supply pins are its M6 straps, 29 for each net, from x =
1.08 to 99.144 um, with ``VDD`` at y = 5.472 + 5.376 k um and ``VSS`` at
y = 6.240 + 5.376 k um (k = 0 to 28) in its own coordinates. The top
meets them with its M7 straps, and no supply pin of a partition faces the
chip.

4.2 Static IR drop
------------------

The static drop of each rail may be 3% of the supply. The drops of the
two levels add, so the limit is shared as 1.0% for a partition, from its
M6 pins down, and 2.0% for the top, from its M9 pins to the partitions'
M6 pins (Anther-MMU Specification, section 6.2). The sign-off figures are
given in the following table, at the nominal 0.7 V and on the workload's
activity at TT, where the block draws 305.8 mW and each partition
74.8 mW.

===================  ======  ==================  ==================
Level                Share   VDD                 VSS
===================  ======  ==================  ==================
anther_partition     1.0%    0.380% (2.66 mV)    0.368% (2.58 mV)
anther_mmu top       2.0%    0.996% (6.97 mV)    0.768% (5.37 mV)
both levels added    3.0%    1.376% (9.63 mV)    1.136% (7.95 mV)
===================  ======  ==================  ==================

The worst points of the two levels lie apart (the top's ``VDD`` drop in
``u_part_sw``, the partition's beside a record SRAM of lane 0), so their
sum is an upper bound. The budget gives the whole 3% to the block from
its M9 pins down. At the measured figures the block leaves 1.624% (11.4
mV) on ``VDD`` and 1.864% (13.0 mV) on ``VSS`` of it unused. Every drop
rests on the estimated SRAM powers and is itself an estimate (section
10).

5. Scan and test
================

The block has full scan with mux-scan flops (``SDFH``) and two modes,
``func`` and ``shift``. It has no ``test_mode`` pin. ``scan_en`` selects
shift in every scan flop and opens every clock gate through its test
enable, and the chip must hold it at 0 in functional operation. In shift
mode both clock pins carry 100 MHz from one origin.

The scan ports are listed in the following table. They lie on M5 on the
south edge between x = 64.5 and 147.8 um.

================  =====  ===========  ==========  ========  ========================================
Port              Dir    Clock        func        shift     Use
================  =====  ===========  ==========  ========  ========================================
scan_en           in     clk          500 ps      2.5 ns    shift enable, about 1,900 loads through a
                                                            three-level buffer tree
scan_in[19:0]     in     clk, bit 19  500 ps,     2.5 ns    chain inputs
                         on axi_clk   hold only
scan_out[19:0]    out    clk, bit 19  500 ps      2.5 ns    chain outputs, held low by ``scan_en``
                         on axi_clk                         in ``func``
================  =====  ===========  ==========  ========  ========================================

The chains are listed in the following table with their stitched lengths.
The scan shift check of run signoff-clean shifted 64 bits through each of
the 20 chains, 13,586 flops in all, on the netlist with ``scan_en`` high.

===========  ===============================  =========  ==========
Chains       Level                            Clock      Flops
===========  ===============================  =========  ==========
0 to 15      partition p holds 4p to 4p+3     clk        730 to 731
16 to 18     top                              clk        603 to 604
19           top                              axi_clk    88
===========  ===============================  =========  ==========

The partition's own scan ports are ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]``, and its four chains hold 730 and 731 flops (2,922 in
all). ``SDFH`` drives QN only, so a chain of odd length gives the shifted
pattern inverted at ``scan_out`` (Anther-MMU Specification, section 4.4).
At 100 MHz the longest chain shifts in 7.3 us.

The block's functional constraints leave the setup of paths from
``scan_in`` untimed and keep their hold, because ``scan_en`` is 0 in that
mode and no scan input reaches a register, while the kit's scan flops
carry an SI check with no condition on SE. Chip-level timing of the
functional mode should carry the same exception, and the shift mode
times these paths.

6. Queue manager
================

The block keeps no state of its own about which handles are live. It
relies on the queue manager for the following rules.

* Every handle is released exactly once, whether its descriptor was
  admitted or dropped. A repeated release of an admitted handle is
  charged again and is not detected, and a handle that is never released
  keeps its cells charged.
* A release goes to the lane that took the descriptor, on that lane's
  ``rel_valid`` and ``rel_handle``, since each lane keeps its own 2,048
  record entries.
* A release may transfer from the edge after the descriptor's enqueue
  output appears.
* A handle is not issued again on its lane before its release has
  transferred. It may be issued from the edge after that transfer, since
  the release reads the record six edges before the new descriptor
  writes it.
* After a core reset the queue manager returns or discards every handle
  issued before the reset. A release of such a handle finds an empty
  entry, changes no counter and is counted in ``REL_EMPTY``.

7. Software
===========

7.1 Start and core reset
------------------------

A partition holds its ingress closed and asserts PFC on every lossless
priority of its ports until its enable bit is set. Software brings each
partition up in the following order.

#. Wait for ``STATUS.CLEAR_DONE`` of the partition.
#. Program ``MIN``, ``HEADROOM``, ``XON_OFFSET`` and ``ALPHA`` of every
   group, the spine's ``POOL_SIZE`` of every pool and the rule tables.
#. After a core reset, wait until the queue manager has returned or
   discarded every handle issued before it.
#. Set ``CTRL.ENABLE``.

The third step matters because the counters no longer hold the old
packets, which still occupy the buffer. Enabling earlier lets the block
admit a full pool on top of them. An access made while the core is in
reset completes with SLVERR. A register reset alone does not disturb the
traffic, and the access after it completes normally.

7.2 Pool sizes and headroom
---------------------------

The shared free space lags the pool counters by six cycles, so all eight
lanes can admit against one stale value and a pool total can exceed its
size by up to 12,240 cells. Admissions under a minimum guarantee and into
lossless headroom do not depend on the free space at all. The buffer
space behind pool p must therefore hold at least::

    POOL_SIZE(p) + 12,240 + minimum guarantees + headroom

where the last two terms are summed over every group of every port that
can charge pool p. A lossless pool g is charged by group g and, through a
bounce, by group g-1. The lossy pool is charged by the lossy groups and,
through a demotion, by group L-1 (Anther-MMU Interface, section 7.5). For
a port that sends priority L-1 traffic of both kinds, demoted and not,
the lossy pool's term for group L-1 is that group's ceiling, which the
free space of pool L-1 sets (Anther-MMU Specification, section 8.2).

A lossless group's headroom term is twice its ``HEADROOM`` in the worst
case. Its ceiling is latched at its count plus ``HEADROOM`` when PFC
rises, and when the limit falls quickly that count can itself lie up to
``HEADROOM`` above the new XOFF. The descriptor decided at the edge at
which PFC rises is judged against that ceiling, so it is admitted when
its length is at most ``HEADROOM``, and a fall of XOFF in one edge never
drops a descriptor that fits in the headroom.

Lowering a pool size below its use closes the dynamic limits of its
groups and never wraps the free space. ``OVERCOMMIT`` flags every pool
whose total has exceeded its size.

7.3 Rule tables
---------------

Rule-table words are written whole, 128 bits through the four
``RULE_DATA`` registers, because the rule SRAM has no write mask. Each
command takes the lane's SRAM port for one cycle and costs the lane one
transfer slot, so table updates during traffic lower the lane's rate by
one descriptor per command.

7.4 Monitoring
--------------

``ERROR`` holds the saturation bits of the counters, ``REL_EMPTY`` the
releases that found an empty entry and ``DROP_COUNT`` the drops of each
lane. ``REL_EMPTY`` also counts the releases of dropped and zero-length
descriptors, and those of old handles after a core reset, so it grows
with every drop in normal operation. Only a non-zero ``ERROR`` points to
a fault. Legal traffic never takes a count below 0 or to saturation
(Anther-MMU Interface, section 5.5), so the fault lies with the queue
manager.

8. Hand-off views
=================

The block and the partition are handed over at 1000 MHz and as the
1100 MHz grade, each with the views listed in the following table. The
Makefile builds them from a clean checkout.

=============  ===========================  =====================================
View           Levels                       Notes
=============  ===========================  =====================================
GDS            partition, block             SRAMs as abstract placeholders
LEF abstract   partition, block             pins, blockages, supply pins
Liberty        partition, block             SS, TT and FF, one corner per session
netlist        partition, block             Verilog, with scan stitched
SPEF           partition, block             extracted parasitics
SDC            partition, block             modes ``func`` and ``shift``
budgets        each partition               port budgets derived from the top
                                            (section 9)
flat timing    block with its partitions    SS and FF, extracted parasitics
=============  ===========================  =====================================

Liberty views are written from an SDC without a driving cell on the
clock port, so no arc counts the driver of the clock pin. The timing
model that OpenROAD writes has no transition limit, so each partition
view takes the kit's default of 320 ps for its corner
(``default_max_transition``, the limit of the cells behind the
partition's pins), and the top's repair and sign-off hold the slew at
every partition pin to it.

Record handoff gives the views written from the layouts of releases 1.0
to 1.2, under the former stage names ``frozen``, ``eco`` and ``metal`` and
the stage ``1100``.

8.1 Hand-off view files
-----------------------

``make handoff`` builds both levels to their final databases and writes
the views of each level into ``build/handoff/STAGE/DESIGN``, where the
design is ``anther_partition`` or ``anther_mmu``. The stage ``1000`` is
read from the final database, GDS and netlist of the partition and of the
block built on it, and the block's timing views take the partition views
that the top was built with. The stage ``1100`` is written by the same
rules from the speed grade's partition and top
(``build/anther_partition_1100`` and ``build/anther_mmu_1100``) with the
grade's constraints.

The files of one design, and the manifest of the stage, are listed in the
following table.

=====================  ==========  ==============================================
File                   Corner      How it is made
                       or mode
=====================  ==========  ==============================================
DESIGN.gds             all         final GDS of the level, the block's with the
                                   partition GDS merged and SRAMs as empty cells
DESIGN.lef             all         for the partition the abstract that the top
                                   reads, with the withheld M6 bands open, and
                                   for the block ``write_abstract_lef`` with
                                   every occupied layer obstructed
DESIGN_CORNER.lib      SS, TT, FF  ``write_timing_model`` in a session of its
                                   own for each corner, with the extraction read
                                   back as SPEF and ``set_driving_cell`` ignored
DESIGN.v               all         final netlist, the block's without
                                   physical-only cells
DESIGN_CORNER.spef     SS, TT, FF  ``extract_parasitics`` of the final database
                                   with the platform's ``rcx_patterns.rules``,
                                   one extraction copied to every corner
DESIGN_MODE.sdc        func,       ``write_sdc`` after the mode's SDC is read
                       shift       with clocks propagated
manifest.rst           all         generated list of the stage's files, one
                                   for each stage folder
=====================  ==========  ==============================================

Each Liberty view is named ``DESIGN_CORNER`` and holds the one cell
``DESIGN``, with the kit's nominal conditions of its corner (SS 0.63 V and
100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C), and the block's views carry
the same transition limit as the partition's.

The SDC files stand alone. They contain no variable and no sourced file,
and every port delay names as its reference pin the register whose clock
arrival is nearest the mean at SS, TT and FF on the extracted parasitics.
The SRAM derates stay in the partition's files. Because ``write_sdc``
drops comments, the written reason above each timing exception of the
mode's SDC is copied into the header of the written file, and a timing
exception without one stops the target.

The manifest lists every file with its size, corner or mode and origin,
the rule set and scaling of each SPEF, and the inputs of the stage. The
target ends with a check that every file of the table exists and is not
empty, that each Liberty view names its library, cell and corner
conditions, and that each SDC is resolved, and it fails otherwise.

9. Partition port budgets
=========================

The partition's port budgets are derived from the top's timing and kept
in the partition's sign-off configuration, and each group is read against
flat timing across both levels. Each budget is the top's share of the
cycle, counted from the mean clock arrival at the partition's registers,
with a minimum delay of 0, every input driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 5 fF. The partition keeps the rest of the
period, less uncertainty.

The budgets are listed in the following table. The group of every other
port holds ``ing_*``, ``enq_*``, ``rel_*``, ``pfc_xoff``, ``cfg_req_*``,
``cfg_rsp_*`` and ``rst_n``.

======================  =====  ===========  =========
Ports                   Mode   Top's share  Partition
======================  =====  ===========  =========
``pool_*``              func   500 ps       500 ps
``scan_*``              func   500 ps       500 ps
every other port        func   600 ps       400 ps
every port              shift  2.5 ns       7.5 ns
======================  =====  ===========  =========

Flat timing reads every group against its budget with the worst slack of
the paths through that group's pins of the four instances. The slacks of
run flat-timing-eco, on the layouts of release 1.0 (the top of run
route-top-hold with the frozen partition), are given in the following
table in ps. The ``scan_*`` group carries no setup path in func, because
``scan_en`` is held at 0 there. With the all-layer ECO'd partition of
release 1.0 no figure moves by more than 2.4 ps (same run), and with the
metal-only partition of release 1.1 the worst paths into and out of each
instance are those of run flat-timing-metal.

======================  =====  =========  =====  ==========  =======  =======
Ports                   Mode   Direction  Ports  Setup, SS   Hold,    Hold,
                                                             SS       FF
======================  =====  =========  =====  ==========  =======  =======
``pool_*``              func   input      60     +419.2      +191.1   +74.9
``pool_*``              func   output     54     +560.3      +48.1    +18.4
``scan_*``              func   input      5      no path     +137.6   +70.4
every other port        func   input      203    +239.4      +123.4   +46.4
every other port        func   output     244    +341.7      +29.3    +13.4
every port              shift  input      268    +7,009.7    +123.4   +46.4
every port              shift  output     302    +6,948.5    +29.3    +13.4
======================  =====  =========  =====  ==========  =======  =======

10. Estimates
=============

The following figures of these notes rest on estimates or on models that
stand in for a measured view.

* The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) have abstract
  views only: a LEF, one typical Liberty view and an empty GDS cell.
  Sign-off and flat timing read the typical view at SS, TT and FF alike,
  and the partition's constraints derate the SRAMs' cell delays by 10%
  early and late in place of the 5% of every other cell. Every timing
  figure through an SRAM is therefore an estimate.
* The SRAM powers of 3 mW for each ``fakeram_256x128`` and 1.5 mW for
  each ``fakeregfile_128x64`` are estimates, 72 mW for the block's 40
  SRAMs. The power and every static drop are estimates, and the workload's
  activity comes from a simulation without cell delays, so glitch power is
  left out.
* The top's own timing sees each partition through its Liberty timing
  model, written from the routed partition's extraction one corner per
  session. Only flat timing reads the partitions' netlists and
  parasitics.
* ASAP7 has one extraction rule set, with one density model and no corner
  scaling, so the SS, TT and FF parasitics of a level are one extraction
  (the top's wire capacitance reads 76.25 pF at every corner), and the
  corners differ by their cells only.
* The clock targets and offsets of section 1.3 are read on placement
  estimates of the tree-stage database, not on the routed block.
