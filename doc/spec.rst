.. ==========================================================================
.. spec.rst
.. Design, floorplan and clocking of the block
.. ==========================================================================

==========================
Anther-MMU Specification
==========================

Anther-MMU admits packet descriptors into the shared buffer of one 32-port
pipe and keeps the buffer accounts that drive priority flow control (PFC).
The chip holds four blocks, one for each pipe. Ports, registers and the
exact admission rules are those of the Anther-MMU Interface. ``L`` stands
for ``LOSSLESS_TAGS`` and ``G`` for ``L + 1``.

Figures marked *planned* are estimates made before the first synthesis.
Each is replaced by the measured figure, with the name of the run that
gave it, once that run exists.

1. Design
=========

1.1 Block and partitions
------------------------

The block is built as one top level, ``anther_mmu``, and four instances of
one hardened partition, ``anther_partition``, in ASAP7 at 1.0 GHz. The top
level is called the spine. It holds the port registers, the AXI4-Lite
slave, the per-partition register bus, the pool totals and the PFC output
registers. Each partition serves eight 100G ingress ports through two
lanes and holds the rule tables, the admission logic, the counters and the
accounting records of those ports.

The levels are listed in the following table. The plan's estimates were
24,000 cells for each partition and 14,000 for the top. The first
synthesis (run synth-partition-first, and run place-top-first for the
top's own cells) gave the sizes below, which replace them.

==================  ==============================  =======================  =================
Level               Instances                       Macros                   Cells (synthesis)
==================  ==============================  =======================  =================
anther_partition    u_part_nw, u_part_ne,           2 x fakeram_256x128,     21,500 each
                    u_part_sw, u_part_se            8 x fakeregfile_128x64
anther_mmu          one                             none of its own          6,500
block               all five                        40                       92,500
==================  ==============================  =======================  =================

The top is about half of its estimate because it holds only port
registers, the register slave and bridge, the pool totals and the reset
registers, with no per-port state of its own.

Each lane has one ``fakeram_256x128`` for its rule table and four
``fakeregfile_128x64`` for its 2,048 record entries (four 16-bit entries
to a 64-bit word, written with the bit mask).

1.2 Lanes and throughput
------------------------

A lane accepts one descriptor and one release in every cycle. A partition
therefore sustains two admissions and two releases per cycle, and the
block eight of each. A lane serves four 100G ports. At the smallest
Ethernet frame (64 bytes plus 20 bytes of preamble and gap) a port
carries 148.8 million packets per second, so a lane needs 595 million
descriptors per second against the 1,000 million that it accepts.

The workload run (``+test=workload``) measures both rates for each
partition over its measured window and reports the lowest of the four.
Both must be 2.0 per cycle. The rates hold while no rule-table command
is made, because each command costs its lane one transfer slot.

``LOSSLESS_TAGS`` changes the number of counters, not the rate (section
7.2).

2. Descriptor path
==================

2.1 Pipeline
------------

The descriptor path has eight register stages. Edge ``a`` is the edge at
which the north port register captures a descriptor, and ``D = a + 5`` is
the decision edge.

The stages are listed in the following table.

=======  ==========  ==================================================================
Edge     Level       Register stage
=======  ==========  ==================================================================
a        top         north port register
a+1      partition   input register, drives the rule SRAM address
a+2      partition   rule SRAM captures the address
a+3      partition   rule entry selected from the 128-bit word and registered
a+4      partition   tag rewrite, group and pool index, counter select, margins
a+5      partition   decision and counter update (edge D)
a+6      partition   enqueue register drives the partition pins, record write issued
a+7      top         south port register
=======  ==========  ==================================================================

The lane has no stall point, because the enqueue output has no ready and
the record write port is free in every admission slot. A rule-table
command therefore needs no skid buffer. The lane lowers its ready for one
cycle, and the slot so emptied reaches the rule SRAM four edges later,
where the command uses it. The input register is the only buffer, and
every descriptor keeps the latency of the table below.

The record SRAM writes the entry at a+7, one edge after the write is
issued. A release of the handle can transfer at the south pins from a+8
and reads the record at r+2 >= a+10, so it always finds the new entry.

2.2 Latency ledger
------------------

The architecture allows at most 10 cycles from north pin to south pin for
every partition. A descriptor presented in the cycle before edge a is
driven on the south pins in the cycle after edge a+7, eight cycles later.

The ledger is given in the following table.

=================================================  ======
Item                                               Cycles
=================================================  ======
north port register (top)                          1
input register to enqueue register (partition)     6
south port register (top)                          1
**used**                                           **8**
spine repeater register, kept in reserve           1
margin                                             1
**limit**                                          **10**
=================================================  ======

The longest leg runs from the north port register to lane 1 of a south
partition, about 330 um (section 5.5). If placed timing shows that the
spine's wires cannot cross it in one cycle, one repeater register is
added between the north port register and the input of all four
partitions, so every lane keeps the same latency and a decision stays two
edges before its enqueue output. That register also lengthens the ready
loop by one cycle, so it changes the handshake rule at the partition's
pins and the latencies of the Anther-MMU Interface (sections 1.2 and
3.2). It is therefore added only as a change of the interface, worked
through with failing cases like every other change of the architecture.
Repeaters inserted for least delay cost a large share of the wire's power
(Low-Power and High-Speed VLSIs: Cooperation between Levels, section 4), so
the long buses run on M7 and their repeaters are sized to meet the cycle,
not to minimize delay.

2.3 Release path
----------------

A release reaches the counters five edges after the south port register
captures it. Edge ``r`` is the edge of that capture.

The stages are listed in the following table.

=======  ==========  ==================================================================
Edge     Level       Register stage
=======  ==========  ==================================================================
r        top         south port register
r+1      partition   release input register, drives the record read address
r+2      partition   record SRAM captures the address
r+3      partition   16-bit entry selected from the 64-bit word and registered
r+4      partition   entry registered in the admission stage, counter select
r+5      partition   release applied to the counters together with the charges
=======  ==========  ==================================================================

2.4 Counter loop
----------------

Two charges and two releases can reach one pool counter in one cycle, and
each group counter sees one of each. A straight add, compare and update
of these takes about 1.5 ns at SS, against the cycle of 1.0 ns. The loop
is therefore split across two stages.

* The stage ending at D-1 selects the group and pool counts and
  precomputes, for each check, the margin (limit minus count minus
  length) and the updated counts for each pair of admit bits of the two
  lanes.
* The stage ending at D applies the previous cycle's charges and releases
  to the margins as a small forward delta, compares, decides with the PFC
  state that the same edge sets, and selects the precomputed update. Where
  PFC rises at D the ceiling check reduces to the length against the
  headroom, which the stage ending at D-1 compares.

Both lanes of one cycle see the pool counts as they stood at the start of
that cycle. The counter array sits between the two lanes' record SRAMs,
which are the sources of the releases. The loop is held to placed timing
at SS with slack of at least minus 5% of the period before routing.

3. Accounting
=============

3.1 Groups and pools
--------------------

Every ingress port has one priority group for each lossless tag and one
for all lossy tags. A partition has one pool for each lossless tag and
one shared lossy pool, and the spine sums each pool over the four
partitions. An admitted descriptor is charged to the group it arrived on
and to the pool of its rewritten tag. A bounce rewrites only a lossless
tag and moves it to the next tag. A bounce at L-1 demotes the packet to
tag L and the shared lossy pool, while it stays in group L-1 (section 8,
and Anther-MMU Interface, sections 5.1 and 7).

``LOSSLESS_TAGS`` is built at 2 (section 7.2), so a port has groups 0
and 1 for tags 0 and 1 and group 2 for tags 2 to 7, and a partition has
pools 0, 1 and 2. The state kept for the accounts at L = 2 is listed in
the following table.

========================  =========================  =====================  ======
Counter or state          Kept by                    Number                 Bits
========================  =========================  =====================  ======
group count               lane, for its four ports   8 x G = 24, partition  20
pool count                partition, both lanes      G = 3, partition       20
PFC state                 lane                       8 x L = 16, partition  1
headroom ceiling          lane                       8 x L = 16, partition  21
pool total                spine                      G = 3, block           22
free space                spine                      G = 3, block           20
========================  =========================  =====================  ======

The widths hold every value without a wrap. A port's group count is
bounded by its lane's 2,048 handles at 2,048 x 255 = 522,240 cells and a
partition's pool count by its 4,096 handles at 1,044,480 cells, both
within 20 bits, and a count saturates at 1,048,575 whatever the traffic.
Four pool counts sum to at most 4,194,300 (4,177,920 under legal
traffic), within the 22 bits of the pool total. The thresholds are 20
bits, so a limit is at most 1,048,575 plus 1,048,575, within the 21 bits
of ``LIMIT``, and so is a ceiling, a count plus a headroom. A limit plus a
headroom, at most 3,145,725, is formed only inside the admission check,
as a 23-bit signed sum.

3.2 Limits, headroom and PFC
----------------------------

Each group has one limit, computed from the minimum guarantee and a
power-of-two share of the free space. For a lossless group the limit is
also its XOFF level, and its free space is the smaller of its own pool
and the next, since a bounce charges the next pool. Group L-1 takes pool
L-1 alone, and a demoted packet is judged on the lossy pool (section
8.2). The same limit serves admission and PFC, so a lossless group
asserts PFC at the level where its shared space runs out, and its
headroom takes the packets still in flight.

Above XOFF a lossless group is admitted into its headroom only. When its
PFC state rises, its count plus its headroom is latched as its ceiling,
and while PFC stays set its packets are admitted up to that ceiling
whatever the free space does. A decision takes the PFC state and ceiling
that its own edge sets, so the descriptor decided at the edge at which
PFC rises is admitted when it fits in the headroom. PFC clears when the
count falls to XON, which is a programmed offset below XOFF and never
lies below the minimum guarantee. A lossy group is admitted up to its
limit and dropped above it. The exact rules are given in the Anther-MMU
Interface, sections 5.2 to 5.4.

A change of a count at edge E reaches the ``pfc_xoff`` pins after edge
E+2. The PFC state register updates at E+1 and the spine's PFC output
register at E+2.

3.3 Counters and errors
-----------------------

Every counter takes the sum of its charges minus the sum of its releases
at each edge, and a charge and a release of one counter in one cycle are
both applied. A result below 0 or above 1,048,575 is saturated and sets an
error bit, so no error of the queue manager or of software makes a count
wrap (Anther-MMU Interface, section 5.5).

3.4 Records and releases
------------------------

Each lane keeps one 16-bit record entry for each of its 2,048 handles,
holding the local port, group, pool and length. The admission owns the
single write port. It writes the entry of every descriptor, with the
length for an admitted one and with length 0 for a dropped one, so a
reused handle never keeps an older packet's charges. A release reads the
entry and subtracts its length from the group and pool counts, so both
charges leave together.

A release never clears its entry, since the write port is taken by the
admission in every cycle. A repeated release of an admitted handle is
therefore charged again. Detecting it would take a valid flop for each
handle, 4,096 in a partition and about a sixth of its size, against a
fault of the queue manager. The queue manager must release every handle
exactly once (Anther-MMU Interface, section 6). A release that finds an
empty entry is counted in ``REL_EMPTY``, and a count that would fall
below 0 saturates and sets the underflow bit.

After a core reset each lane writes all four record SRAMs at once, 128
writes, before ``rel_ready`` rises. A release of a handle from before the
reset therefore finds an empty entry.

3.5 Shared free-space lag
-------------------------

The requirements allow the shared free space to lag the pool counters by
at most 6 cycles. The design uses all six. A decision at edge D uses the
pool counts as they stood after edge D-6, and the path from a pool
counter to the decision has one register at each step.

The path is traced register by register in the following table.

=======  ==========  ===========================================================
Edge     Level       Register and what it holds
=======  ==========  ===========================================================
D-6      partition   pool counter, with the charges of D-6, drives ``pool_count``
D-5      spine       pool input register and rebuilt upper bits, one set for
                     each partition
D-4      spine       pool total, the sum of the four partitions' counts
D-3      spine       free space, size minus total clamped at 0, drives ``pool_free``
D-2      partition   free-space input register
D-1      partition   margin register: limit from the free space, and margins
D        partition   decision, counters updated
=======  ==========  ===========================================================

A partition sends the low 18 bits of each pool count. The spine rebuilds
the two upper bits from the wraps of the low bits, in registers that load
at the same edge as the pool input register, so the rebuild adds no lag.
Outside a core reset it is exact because a pool count moves by at most
510 cells an edge (two charges or two releases of 255). At a core reset
a count falls to 0 in one edge. The partition's counters clear at the
third edge after the reset is taken, and the rebuilt bits take their
reset from the core reset's third delay register, which is low at the
next edge, the one at which the cleared counts first reach the pool
input register: the fall is not taken as a wrap, and no upper bit from
before the reset reaches a total, even after a reset of one edge. The
peak and ``OVERCOMMIT`` registers leave their reset one edge after the
totals are summed from cleared counts (bench test ``reset_totals``).

Charges made at the six edges D-5 to D are not seen by a decision at D.
The lag has no spare cycle, so no repeater register may be added on this
path. The pool input registers sit in the spine beside each partition's
pool pins, and the total and free-space registers at the spine's middle,
so the longest wire of the path (about 90 um, from a pool input register
to the total) is crossed in one cycle.

3.6 Pool overshoot bound
------------------------

All eight lanes of the block can decide against one stale free space at
six successive edges. Each decision charges a pool at most 255 cells.
A pool total can therefore exceed its size by at most::

    8 lanes x 6 edges x 255 cells = 12,240 cells

The bound follows from the lag. For the total after edge D, let s be the
last edge at or before D after which the pool's total is at most its
size. A dynamic admission at edge t
needs a free space above 0, that is a total below the size after edge
t-6, so t-6 <= s. Dynamic charges after s can only fall at the six edges
s+1 to s+6, eight lanes at each, and releases only lower the total.

The bound counts the shared part of a pool. Admissions under the minimum
guarantee, into lossless headroom and under a latched ceiling do not
depend on the free space, so their cells come on top of it. The free
space is clamped at 0, so a total above the size, or a size lowered below
the total, closes every dynamic limit and never wraps. The testbench
measures the bound with all eight lanes on one pool near its size
(``+test=overshoot``).

With the free space at 0 the rules of section 3.2 hold each group's
count as follows. A lossy group stays at or below its minimum guarantee.
A lossless group whose PFC is clear is admitted up to MIN + HEADROOM, and
its XOFF is then MIN. PFC rises one edge after the count passes XOFF, so
the count at the rise is at most MIN plus one packet, and the ceiling
latched is at most MIN + HEADROOM + 255 cells. A pool therefore needs a
margin of 12,240 cells plus these amounts for the groups that charge it.

The ceiling breaks that margin in two cases, because it limits the
group's count and not the free space. A ceiling latched while XOFF stood
higher stays in force until the count falls to XON, so a paused group
can be admitted up to it again after releases, whatever the free space.
A group whose packets go to two pools (a bounced packet charges the next
pool) is limited in both together, so while paused it can replace
released cells of one pool with cells of the other. Section 8.2 works
the second case for the lossy pool, which demoted packets of group L-1
charge.

4. Clocks, resets and test
==========================

4.1 Clocks
----------

The block has two functional clocks and no asynchronous clock. ``axi_clk``
is divided synchronously from ``clk`` outside the block, and its rising
edges are aligned with every other rising edge of ``clk`` at the block's
pins. The SDC creates both clocks at their ports with the same origin and
times every path between them.

The clocks are listed in the following table.

=========  =========  ============  =============  =============================================
Clock      Port       func period   shift period   Domain
=========  =========  ============  =============  =============================================
clk        clk        1.0 ns        10 ns          partitions, spine data path, register bus
axi_clk    axi_clk    2.0 ns        10 ns          AXI4-Lite slave
=========  =========  ============  =============  =============================================

A path from ``axi_clk`` to ``clk`` is captured 1.0 ns after launch, and a
path from ``clk`` launched between two ``axi_clk`` edges is captured 1.0
ns later, so every crossing has the setup budget of ``clk``. Hold on the
crossings is checked at the common edge and depends on the balance of the
two trees (section 4.5).

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics and 5% on-chip variation. The clock uncertainty is
30 ps for setup and 8 ps for hold in every mode.

4.2 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers. A
handshake signal that runs against its group's direction has the group's
budget. The partition's budgets are derived from the top's timing and
kept in the partition's own configuration.

The budgets are listed in the following table.

==========  =====  ====================================================  =======  ========
Group       Edge   Top ports                                             Clock    Budget
==========  =====  ====================================================  =======  ========
ingress     north  ``ing_valid``, ``ing_desc``, ``ing_ready``            clk      400 ps
PFC         north  ``pfc_xoff``                                          clk      500 ps
enqueue     south  ``enq_valid``, ``enq_admit``, ``enq_priority``,       clk      450 ps
                   ``enq_desc``
release     south  ``rel_valid``, ``rel_handle``, ``rel_ready``          clk      550 ps
AXI4-Lite   south  ``s_axi_*``                                           axi_clk  800 ps
reset       south  ``rst_n``, ``axi_rst_n``                              own      500 ps
scan        south  ``scan_en``, ``scan_in``, ``scan_out``                shift    2.5 ns
==========  =====  ====================================================  =======  ========

4.3 Resets
----------

``rst_n`` and ``axi_rst_n`` are synchronous and active low. ASAP7 scan
flops have no asynchronous reset, so every register resets through its
data input. ``rst_n`` and ``axi_rst_n`` are registered at entry in
``u_reset_dist``, and ``rst_n`` passes from there through one register
for each partition and for each spine group, and again through each
partition's entry register. ``ing_ready`` and ``rel_ready`` take the core
reset from its entry register, one edge ahead of the port registers. The
AXI4-Lite slave's handshake registers see the ``axi_rst_n`` pin directly
as well as its registered copy. The reset nets are timed as data. What a reset of one
domain alone does is given in the Anther-MMU Interface, section 3.3.

4.4 Modes and scan
------------------

The block has two modes. In ``func`` the SDC holds ``scan_en`` at 0. In
``shift`` it holds ``scan_en`` at 1 and both clocks run at 10 ns.

Scan is full scan with mux-scan flops (``SDFH``) and separate chains for
each clock. The RTL drives ``scan_out`` low, and the flow stitches the
chains.

The chains are listed in the following table.

===========  ===========================  =========  ===============  ===============
Chains       Level                        Clock      Planned flops    Stitched flops
===========  ===========================  =========  ===============  ===============
0 to 15      partition p: 4p to 4p+3      clk        about 900        730 to 731
16 to 18     top                          clk        about 950        601 to 602
19           top                          axi_clk    about 250        88
===========  ===========================  =========  ===============  ===============

The stitched lengths are those of runs cts-partition and route-top-first.
Chains are stitched by location. ``SDFH`` drives QN only, so a chain of
odd length gives the shifted pattern inverted at ``scan_out``. The top
gates each ``scan_out`` with ``scan_en``, so the outputs are low in
``func`` as in the RTL. At 100 MHz the longest chain shifts in about
7.3 us.

In ``func`` the scan inputs keep their input delays and their hold is
timed, but their setup is not. ``scan_en`` is 0 there, so every scan
flop loads its D input, yet the kit's scan flops carry an SI setup check
with no condition on SE, and the south-edge scan ports reach the north
partitions' chain heads over up to 330 um. The top's functional SDC
holds this one exception with its reason. The bench drives every scan
input from a 20-bit LFSR on every clock cycle of every test, on the RTL
and on the netlists, and compares every output with the model, so a scan
path that reached a register in ``func`` would fail it. The shift mode
times these paths against the 2.5 ns budget.

Clock gates sit on register banks that change rarely (configuration and
status) and on the record read registers. Each is an ``ICGx1_ASAP7_75t_R``
behind the wrapper ``anther_clock_gate``, with ``scan_en`` on its test
enable, so every gate is open in shift.

At the top, ``scan_en`` drives about 1,900 loads (the top's scan flop and
clock gate SE pins, the four partitions' ``scan_en`` pins and the
``scan_out`` gates) from one port buffer. A tree buffered on placement
estimates gave 60 to 99 loads per BUFx24 and routed slews up to 390 ps
at SS (run route-top-long), over the 320 ps limit. The tree is therefore
planned at the scan stage in three levels, each load group halved across
its longer side until it meets its bounds, as listed in the following
table.

=====  =======  ==========  ================  ===================================
Level  Buffer   Most loads  Most half-perim.  Measured (run route-top-aspect)
=====  =======  ==========  ================  ===================================
1      BUFx6f   24          40 um             128 buffers, 16 loads, 31.2 um
2      BUFx12f  8           100 um            16 buffers, 8 loads, 59.3 um
3      BUFx16f  8           180 um            3 buffers under the port buffer
=====  =======  ==========  ================  ===================================

A leaf with 24 SE pins and 80 um of M2 and M3 loads a BUFx6f with about
30 fF, which it drives at SS in well under 100 ps. The later stages hold
``scan_en`` at 0, where the tree carries no slew, so each of them frees
it while its design repair runs and holds it again for timing repair.

4.5 Clock tree and insertion
----------------------------

The top drives each partition's ``clk`` pin from a trunk in the spine.
The partition's own insertion delay, from its ``clk`` pin to its register
clock pins, is budgeted at 300 ps at SS. At each corner the top balances
its own ``clk`` registers to the latency at the partition's ``clk`` pin
plus the insertion that the routed partition's timing view gives at that
corner. The ``axi_clk`` tree gets the same target as the top's ``clk``
registers, and the clock plan reports the skew between the two trees at
SS and FF.

The view's early and late clock tree paths bound the partition's register
arrivals, so the view's insertion is taken as their mean. A tree counts as
balanced when the mean clock arrival of its registers lies within 30 ps
(one setup uncertainty) of the target. The spread of each tree is reported
beside it.

Both trees are brought to the target with chains of delay stages. The
tree stage sizes each chain against the target itself on two measures:
the target check's, a placement estimate with the platform's wire RC
(Anther-MMU Integration Notes, section 1.3), and a global-route estimate,
a placement estimate with M5 clock wires plus each clock's offset on a
global route of the database. Whole stages are added or taken away while
the planned offsets' excess over the 30 ps window falls, and then while
the worst offset on either measure falls; the newest stage may then take
another buffer size of its chain's flavour, or one more stage be added,
for a part step. The planned measure reads the trunk and the ``clk``
tree 20 to 30 ps later than the global-route estimate, and the short
``axi_clk`` tree about the same, so an ``axi_clk`` tree inside the window
on the planned measure reads up to 40 ps late at SS on the global-route
estimate (run signoff-release-2.2).

The ``axi_clk`` registers are reached almost only through such stages,
while about a third of the partitions' latency is wire, which is as slow
at FF as at SS. A BUFx4 stage in SL keeps 56% of its SS delay at FF,
against 51% in L, so the ``axi_clk`` chain is built in SL and the ``clk``
chain in L. With L stages on both, the ``axi_clk`` registers read 19 ps
late at SS and 35 ps early at FF (run route-top-rc).

SRAM clock pins hang on the register tree, not on a separate macro tree.
The flow disconnects them before clock tree synthesis and connects them
to the nearest register branch after it.

The partition's first tree (run cts-partition) gave a register clock
latency of 206.5 to 231.9 ps at SS and 114.9 to 139.1 ps at FF, estimated
with clock wires on M5. After routing and extraction the latest register
reads 308 ps at SS, so the estimate is about 70 ps short and the budget of
300 ps is missed at its worst register (record route-partition). In run
partition-close the registers read 219 to 320 ps at SS, with 101 ps of
skew, because one leaf of the tree crosses the west SRAM column. After the
partition was placed again (run partition-ties) the own target check read
191 to 269 ps at SS and 114 to 178 ps at FF, within the budget, and
sign-off read a register skew of 42 ps.

The partition closes hold with 6 ps of margin above the uncertainty,
because flat timing reads hold inside a partition a few picoseconds worse
than the partition's own timing does.

At the top, the first post-route ECO round repairs hold with 15 ps of
margin and then reroutes the whole block, which moves clock arrivals by
more than that margin at a few registers (``rel_handle[45]`` read +15 ps
in the round and -0.45 ps at sign-off, run signoff-clean). The second
round therefore puts one BUFx2 beside each register whose data pin reads
under 10 ps of hold on the first round's extraction, and reroutes only
those nets. The input paths that need it run from a port buffer at its
pin in the south strip to a register in the spine, and a hold buffer at
the driver end would stand in the strip's crowded pin rows. A BUFx2 adds
about 15 ps at SS, against at least 245 ps of setup on these paths (run
route-top-hold).

4.6 Timing views
----------------

The partition's Liberty timing view and its LEF abstract are written from
the routed partition. Views are written one corner per session, because
a session holding several corners can give the fast view the slow
corner's clock-to-output and hide hold at the top. They are written from
an SDC without a driving cell on the clock port, which would otherwise be
counted into every arc. The timer reads the routed partition's extracted
parasitics back as SPEF before the view is written. The first views were
written without that step and carried no wire delay, so their clock
insertion was 60 to 100 ps short of the partition's, and the top was
balanced to it (run route-top-views). The top reads each corner's view at
that corner. Flat timing across both levels at SS and FF, with extracted
parasitics, closes the boundary.

5. Floorplan
============

5.1 Arrangement
---------------

The four partitions sit west and east of a north-south spine, in two rows
separated by a channel, with port strips along the north and south edges.
Every partition pin is on the spine-facing edge. The master has its pins
on its west edge. ``u_part_ne`` and ``u_part_se`` are placed R0 and
``u_part_nw`` and ``u_part_sw`` MY, so outline, pins and macro placement
are identical in all four.

The arrangement is drawn below.

::

                 north edge: ingress, PFC
    +-----------------------------------------------+
    |               north port strip                |
    +--------------------+----+---------------------+
    |  u_part_nw (MY)    |    |   u_part_ne (R0)    |
    |  lane 0      pins >|    |< pins      lane 0   |
    |  lane 1      pins >| s  |< pins      lane 1   |
    +--------------------+ p  +---------------------+
    |       channel        i         channel        |
    +--------------------+ n  +---------------------+
    |  u_part_sw (MY)    | e  |   u_part_se (R0)    |
    |  lane 0      pins >|    |< pins      lane 0   |
    |  lane 1      pins >|    |< pins      lane 1   |
    +--------------------+----+---------------------+
    |               south port strip                |
    +-----------------------------------------------+
       south edge: enqueue, release, AXI4-Lite,
                   reset, scan, clocks

Buses for the far pair (the south pair from the north edge and the north
pair from the south edge) run north-south over the near pair on M7. They
turn east or west on the M6 tracks that the partitions leave free, to
reach the spine beside the far partition's pins.

5.2 Partition outline
---------------------

The outline is sized at 53% utilization, counted as standard-cell and
macro area over core area, with an aspect of about 1.6 (tall). The
standard-cell area comes from the first synthesis, with every flop
counted at the area of its scan twin. The plan estimated 3,600 scan flops
at 0.3645 um\ :sup:`2` and 20,400 other cells at about 0.10 um\ :sup:`2`.

The derivation is given in the following table. The measured column is
the partition flow's floorplan at ``LOSSLESS_TAGS`` = 2 in run
partition-aspect, made before the counters were widened to 20 bits.

=========================================  ======================  ==========================
Item                                       Planned                 Measured
=========================================  ======================  ==========================
standard-cell area (scan flops)            3,400 um\ :sup:`2`      2,997 um\ :sup:`2`
2 x fakeram_256x128 (16.72 x 84.0 um)      2,809 um\ :sup:`2`      same
8 x fakeregfile_128x64 (8.36 x 33.6 um)    2,247 um\ :sup:`2`      same
core at 53%                                15,955 um\ :sup:`2`     15,304 um\ :sup:`2`
die height                                 160 um                  158.220 um
die width                                  100 um                  100.224 um
die area                                   16,000 um\ :sup:`2`     15,857 um\ :sup:`2`
aspect                                     1.6                     1.58
utilization                                53%                     52.6%
=========================================  ======================  ==========================

The floorplan stage computes the core from the area at 53% and an aspect
of 1.6, and then rounds the height to two rows and the width to a
multiple of 1.728 um, so that vertical tracks and sites line up in the
mirrored instances. The core is inset by 1.08 um on every side. The
die area stays under the goal of 16,100 um\ :sup:`2`.

The outline must also hold the SRAM columns of section 5.3. The tallest
is the west column, with four record SRAMs, two passages of 4 um and a
corridor of 10 um (152.4 um), and the east and middle columns each stack
one rule SRAM and two record SRAMs (151.2 um). A macro may touch the
core's edge, as the east column does at the south end, and the 2 um
halo only keeps cells off the macros, so the core must be at least
152.4 um tall. The outline at 53% gives 156.06 um, and the floorplan
stage stops if a column leaves the core. The SRAM abstracts obstruct M1 to M4
only, so signals cross a column on M6 and no corridor is needed in the
rule SRAM's column. An earlier floorplan kept a 10 um corridor under the
lane 0 rule SRAM, which set a core of 165.2 um and an aspect of 1.84
(run route-partition).

Partition origins in the top lie on multiples of 0.192 um in y, the
least common multiple of the M4 and M6 pitches, so that the pins and the
withheld tracks of every instance fall on the top's tracks. MY mirrors x
only and keeps every horizontal track where it was.

5.3 Macro placement
-------------------

Every macro pin is on the macro's west edge on M4, so macros stack only
north to south and each needs a clear channel on its west side. The ten
macros need 436.8 um of stacking, more than two columns of a 158 um
outline hold. They therefore sit in three columns on the east side with
their pins facing west, each column with a channel of 10 um on its west
side for pin access and the hold buffers that the macro inputs need.

The columns are listed from west to east in the following table.

======  ==========================================  ==========  ===================
Column  Macros from north to south                  Stack       Width with channel
======  ==========================================  ==========  ===================
1       2 record (lane 0), corridor, 2 record       152.4 um    8.36 + 10 um
        (lane 1), each pair parted by 4 um
2       rule (lane 0), 2 record (lane 1)            151.2 um    16.72 + 10 um
3       2 record (lane 0), rule (lane 1)            151.2 um    16.72 + 10 um
total                                                           71.8 um
======  ==========================================  ==========  ===================

Column 2 is aligned to the north end of the core and column 3 to the
south end, so the rule SRAMs lie at the ends of their lanes' halves and
every lane's four record SRAMs lie in its own half. The offset leaves
4.86 um of rows south of column 2 and north of column 3 (2.86 um
outside the halo), where M4 passes round each column. Macros in a
column abut, because their pins are on the west edge only and the M4
supply stripes of two abutted macros keep the layer's spacing. The rest of the wiring to the pins of columns
2 and 3 crosses the column to its west on M6. Column 1, with four record
SRAMs, stands nearest the counter array because every admission and
every release uses a record SRAM. Its corridor lies at the middle of the
core, level with the shared pins and the pool counters. The logic west
of the columns is 26.3 um wide, and the placer uses the channels as well,
so placement reaches 54.0% over the whole core (run partition-aspect).
Input and output registers sit along the west edge.

Spare cells are spread over the logic, denser near the tag rewrite
(section 8.4).

5.4 Partition pins
------------------

The partition's signal pins are counted from its port list (Anther-MMU
Interface, section 4.1). The pool buses grow with G and the rest is
fixed, so the count is 457 + 38G.

The pins at L = 4 are listed in the following table.

===============  ===================================================  ======
Group            Ports                                                Pins
===============  ===================================================  ======
clock, reset     ``clk``, ``rst_n``                                   2
ingress          ``ing_valid``, ``ing_desc``, ``ing_ready``           132
enqueue          ``enq_valid``, ``enq_admit``, ``enq_priority``,      138
                 ``enq_desc``
release          ``rel_valid``, ``rel_handle``, ``rel_ready``         26
PFC              ``pfc_xoff``                                         64
pool             ``pool_count``, ``pool_free``                        190
register bus     ``cfg_req_*``, ``cfg_rsp_*``                         86
scan             ``scan_en``, ``scan_in``, ``scan_out``               9
**total**                                                             **647**
===============  ===================================================  ======

The count is 571 at L = 2 and 723 at L = 6. Lane 0's ingress, enqueue,
release and PFC pins (180) are placed in the north half of the edge and
lane 1's in the south half. The pool, register bus, clock, reset and scan
pins (287) are placed at the middle, beside the counter array.

Pins are placed on M4 and on the usable M6 tracks, never on a withheld
track, at least two pitches apart. Every third M6 track over the whole
partition is withheld for the top as a routing blockage, laid out in
evenly spaced horizontal bands, and no partition pin or strap uses it.
The track pitches are those of the ASAP7 technology LEF.

The west edge is the partition's long edge, 158.22 um at the measured
height (run partition-aspect), and its capacity is given in the
following table. A pin slot is every second track. The withheld bands
take 4 M6 tracks in every 12 (a period of 0.768 um). Pins also leave
out the track on each side of a band and the two periods in every seven
that carry the grid's M6 straps, so 6 tracks remain in 5 periods of 7.

=====  ==========  ========  ======  ========  ======  ==========
Layer  Direction   Pitch     Tracks  Withheld  Usable  Pin slots
=====  ==========  ========  ======  ========  ======  ==========
M4     horizontal  0.048 um  3,296   0         3,296   1,648
M6     horizontal  0.064 um  2,472   824       883     441
total                                                  2,089
=====  ==========  ========  ======  ========  ======  ==========

The 571 pins at L = 2 take 27% of the slots, 647 at L = 4 take 31% and
723 at L = 6 take 35%. Pins alternate between M4 and M6, so M6 sets the
limit: 362 M6 pins at L = 6 take 82% of its slots. The densest group is
the shared one, with 211 pins over 40 um at the middle of the edge (run
partition-aspect), of which 105 are on M6 against 111 slots there
(95%). At L = 4 (144 M6 pins) and L = 6 (182) the shared group no
longer fits 40 um, so it must spread over at least 66 um, or put more
of its pins on M4, before those sizes are built.

5.5 Block outline and pins
--------------------------

The block is two partitions side by side with the spine between them, and
two rows with the channel between them and a port strip at each end. The
spine and the channel are each at most 12 um wide. A port strip holds its
edge's port registers and port buffers. The north strip holds 784 scan
flops (0.3645 um\ :sup:`2`) and 784 buffers (0.0729 um\ :sup:`2`), 343
um\ :sup:`2` in all, which fills the 8.64 um strip to 18.7%.

The outline is derived in the following table. The measured column is
the top's floorplan on the partition of run partition-aspect.

==========  =====================================  ==============  ==============
Direction   Parts (um)                             Planned         Measured
==========  =====================================  ==============  ==============
width       partition + spine + partition          212 um          212.436 um
height      strip + partition + channel +          344 um          345.870 um
            partition + strip
==========  =====================================  ==============  ==============

The measured outline takes partitions of 100.224 x 158.220 um, a spine
of 11.988 um (a whole number of sites), a channel of 11.892 um (so that
the two rows lie a multiple of 0.192 um apart) and strips of 8.64 um,
with the height rounded up to a row. Its area is 73,475 um\ :sup:`2`,
under the goal of 75,000 um\ :sup:`2`.

The spine, the channel and the strips together give 10,045 um\
:sup:`2` for the top's 14,000 cells (planned, about 1,960 um\ :sup:`2`),
19.5% before the clock tree and repeaters.

The block's pins are counted against its north and south edges in the
following table. Pins on these edges are on M5, which is vertical, at
least two pitches apart. The clock pins sit at the spine's south end,
where the trunks start.

=====  ===================================================  ======  ==========  ====
Edge   Groups                                               Pins    M5 slots    Use
=====  ===================================================  ======  ==========  ====
north  ingress 528, PFC 256                                 784     2,212       35%
south  enqueue 552, release 104, AXI4-Lite 120,             821     2,212       37%
       reset 2, scan 41, clocks 2
=====  ===================================================  ======  ==========  ====

The east and west edges have no pins.

5.6 Routing layers
------------------

The layers are assigned as in the following table.

=================  =========================  ==========================================
Level              Signal layers              Use
=================  =========================  ==========================================
anther_partition   M1 to M6                   every third M6 track withheld for the top
anther_mmu         M1 to M7                   M7 and withheld M6 over the partitions
both               M8, M9                     power only
=================  =========================  ==========================================

Over a partition of 100.224 um width, M7 has 1,566 tracks. The far pair's
ingress and PFC buses cross a north partition on about 196 of them, and
its enqueue and release buses cross a south partition on about 164. The
withheld M6 tracks over one partition number 824.

The global router blocks every gcell that one of the abstract's M6
obstruction strips touches, on M6 and on M7 above it, so with the abstract
as written it sees neither layer over the partitions. The top's global
route therefore runs on a copy of the abstract without the M6 strips, and
the real abstract is put back for repair and detailed routing (run
route-top-model). Even in the copy the router keeps only about 35% of M6
over the partitions, close to the third that the bands hold.

The abstract obstructs M1 to M5 over the whole partition, up to its
outline. A V2 on an M3 track whose centre lies within 32 nm of a
partition's west or east side (the M2 spacing of 18 nm plus the 14 nm
that the via's M2 shape reaches along its track) would end an M2 wire
inside the spacing of that obstruction. The spine's easternmost M3 track
lies 27 nm from the east partitions' west side, and the M3 track nearest
the west partitions' east side 9 nm from it. The top's detailed-route
stage therefore obstructs M3 on each such track, from the track's far
wire edge to the partition's side (four tracks, one beside each
partition), so that no V2 lands there; the next track keeps the M3
spacing to the obstruction, and the obstructions stay in the database
for the routed ECO rounds.

A routed ECO round that reroutes only the nets it changed hands the
markers left after its first pass back to the router with their nets,
kept ones too. Markers left after that hand back, with the markers'
nets, every signal net whose guides come within 1 um of a marker on its
layer or the layers beside it, so that the router can move kept wires
round them; only then does every signal net but the clock nets go back.
Violations that the last pass leaves stay in the round's database, which
is written: a later round reroutes their nets, the final stage reports
the last round's markers, and sign-off's DRC and routing checks judge
what is left.

5.7 Long nets and repeaters
---------------------------

The spine's long nets run from the port strips and the spine registers
to the far partitions' pins, 96 to 260 um, and no repeater can stand
over a partition. Buffer insertion trades delay for power, and a
low-resistance layer shortens the same wire without it (Low-Power and
High-Speed VLSIs: Cooperation between Levels, section 4). The long nets
are therefore driven by one strong buffer and routed on the upper
layers, and repeaters are added only where the length bound below is
passed.

The layers' resistance and capacitance per micron were fitted to the
routed top's extraction over 4,203 nets of 10 um and more (run
route-top-repeaters). They are given in the following table beside the
platform's values, with the Elmore delay of the bare wire (0.5 r c L
squared) over 170 um, the longest run over a partition, from the fit.

=====  ==========  ===========  ==========  ===========  ================
Layer  r (ohm/um)  platform r   c (fF/um)   platform c   wire over 170 um
=====  ==========  ===========  ==========  ===========  ================
M2     51.2        46.2         0.155       0.185        115 ps
M3     35.3        36.3         0.181       0.154        92 ps
M4     28.8        20.3         0.120       0.189        50 ps
M5     21.0        19.3         0.212       0.172        64 ps
M6     15.9        11.9         0.163       0.176        37 ps
M7     13.3        12.5         0.210       0.147        40 ps
=====  ==========  ===========  ==========  ===========  ================

M7 carries 60% of the top's wire, and its capacitance is 1.43 times the
platform's, because the long buses run side by side over the partitions
and couple. The flow's estimates take the fitted values for M3, M5, M6
and M7, which carry 94% of the wire, and the platform's for M2 and M4,
where the fit rests on little wire. Placement estimates use one value for
every net, the fit weighted by each layer's length (0.199 fF/um), with the
platform's resistance of 32.3 ohm/um, so that repair does not count on a
long net reaching M7. With the platform's values the tree stage read the
clk registers about 40 ps earlier than sign-off did, and axi_clk, whose
tree is short, was balanced to that early figure.

The bound is set by the slew limit. A net of length L with a driver of
output resistance Rd and a load CL has a time constant
Rd (c L + CL) + r L (c L / 2 + CL), and its far-end slew is about 2.2
times that. Routed capacitance on the long nets came out 1.39 times the
global route's platform estimate (run route-top-long), so the bound is
taken at a slew of 250 ps, a time constant of 114 ps. With a BUFx16f driver (Rd
about 0.25 kohm at SS) and 5 fF of pins, that gives about 300 um on M7
and M6, 165 um on M3 and 130 um on M2. Every net longer than 60 um
therefore gets a BUFx16f or INVx8 driver. Nets that stay on M2 and M3
meet the bound up to 130 um, which covers the channel and the strips.
The global route weighs each layer's resistance for the tenth of the
nets with the least slack, which moves the long port nets to M6 and M7.
Ingress nets from the north strip to lane 1 of the south pair reach
about 330 um and pass the bound even on M7.

Every port path of the far row therefore gets exactly one BUFx16f
repeater in the channel, at the x of its block pin, and no other
repeater. The wire then runs straight on M7 from the block pin over the
near partition to the channel, and on over the far partition to the
port register beside its partition pin, where it turns into the spine
once. The two segments are at most about 165 um and 190 um, within the
bound. The block pins of each partition lie within 35 um of the spine
(x = 72 to 144 um), so the 568 repeaters share about 70 um of the
channel's length, 12 um tall, which they fill to about a fifth.

Placed repair would instead buffer each of these wires at the same
fraction of its length, so its repeaters stack in the spine level with
the partitions' pin groups, and each costs two jogs on the withheld M6
tracks between M7 over a partition and the spine. On the outline of
section 5.2 that left 1,556 overflowing global-route edges after the
clock tree, and 10 with the planned repeaters (run route-top-repeaters).
The planned nets are held from repair on placement estimates, whose
single wire value (32 ohm/um against 13.3 on M7) would read their wire
resistance 2.4 times too high, and through routing, where repair placed
their buffers over the partitions. The net into each repeater is as
long as the net out of it, so its driver, a port buffer or a register's
output inverter, is given the strongest cell of its kind (BUFx16f or
INVx13) when the repeater is placed. Two such nets behind an INVx8 read
321 ps at SS (run route-top-repeaters). The post-route ECO round releases
the planned nets and repairs their slews from the extraction. Its full
reroute moves some of them off M7, which added up to 19% to a net's slew
in that run, so the round repairs with a slew margin of 20%.

Every port buffer, on near and far paths alike, is moved to the first
strip row beside its block pin before repair. Timing-driven placement had
left one near-row input buffer 139 um from its pin, so the SDC's driving
cell drove that wire, which no repair can buffer (404.8 ps at SS, run
route-top-repeaters).

6. Power
========

6.1 Grid
--------

The partition grid runs M1 rails and M5 and M6 straps, with its supply
pins on M6, and the straps avoid the withheld tracks. The M5 pairs stand
2.7 um apart, so that no rail that stops at an SRAM halo runs more than
one pitch past its last via, and every record SRAM is crossed by three
pairs (run partition-grid-eco). The top grid runs
rails and straps in the spine, the channel and the strips, M7 straps down
to the partitions' supply pins, and an M8 and M9 mesh of 1.6 um straps at
a 5.4 um pitch fed at the chip's bump sites. The M7 straps stand 10.8 um
apart over the spine and the channel and 5.4 um apart over the
partitions. The partitions draw nearly all of the block's current through
the M7 straps over them, and with the mesh at 21.6 um the top's drop was
2.78% (run route-top-eco).

The sign-off's drop analysis feeds each partition's current into its M6
supply pins, and at an M7 pitch of 10.8 um nearly all of the top's drop
lay along those pins between two straps. With M6 taken as ideal the drop
fell from 2.12% to 0.08%, and with M7 ideal only to 1.95% (grid and
partition power alone, on the grid of run route-top-repeaters). At 5.4 um
over the partitions the same analysis reads 1.00% on VDD and 0.77% on
VSS.

6.2 Static IR drop
------------------

The static IR drop of each rail may be 3% of the supply. The drops of the
two levels add, so the budget is shared as given in the following table.

=================  ========  ===================
Level              Share     At 0.7 V nominal
=================  ========  ===================
anther_partition   1.0%      7 mV
anther_mmu         2.0%      14 mV
**total**          **3.0%**  **21 mV**
=================  ========  ===================

The SRAM powers are estimates, 3 mW for each ``fakeram_256x128`` and 1.5
mW for each ``fakeregfile_128x64``, because the macros have abstract
views only. A partition's SRAMs draw 18 mW and the block's 72 mW, which
alone is about 1 W/mm\ :sup:`2` over the planned block outline. The logic
power comes from the workload run's activity. Every drop computed with
these estimates is an estimate.

The partition's sign-off run on the workload gave 74.85 mW and a static
drop of 0.414% on VDD and 0.520% on VSS (run partition-close, estimates).

7. Cell mix and sizing
======================

7.1 Threshold mix
-----------------

SLVT cells are at most 28% of the cells at each level, counted on the
partition's netlist and on the top's own netlist separately. Synthesis
uses LVT and RVT, and flops and clock buffers take LVT. SLVT goes only to
paths that still miss after sizing, and sizing and threshold are chosen
together rather than by swapping thresholds after the fact, since a
joint choice reaches the same delay with fewer fast cells (Directions in
Low-Power CAD, dual-Vth assignment formulation).

7.2 Sizing rule for LOSSLESS_TAGS
---------------------------------

``LOSSLESS_TAGS`` may be 2 to 6 and is planned at 4. After the first
synthesis it is set to the value that brings the partition's cell count
nearest 24,000. The partition is split into the logic repeated for each
group (group and pool counters, PFC state and ceilings, thresholds, limit
and compare logic, pool pins) and the rest. The count at another value is
estimated from the first synthesis's hierarchy report as a fixed part
plus G times the per-group part.

The planned estimates and the first synthesis at each value are given in
the following table. The first synthesis (run synth-partition-first) is
the flow's synthesis at the slow corner, counting every cell of the
netlist, buffers included, on the RTL of the same day.

====  ==  ================  ================  ================
L     G   Partition pins    Cells (planned)   Cells (measured)
====  ==  ================  ================  ================
2     3   571               19,200            21,468
3     4   609               21,600            28,096
4     5   647               24,000            34,557
5     6   685               26,400            not run
6     7   723               28,800            not run
====  ==  ================  ================  ================

The plan assumed a fixed part of 12,000 cells and 2,400 cells for each
group. The measured step is about 6,500 cells a group, because the group
counters, PFC ceilings and the limit and compare logic are wider than
planned. ``LOSSLESS_TAGS`` is therefore set to 2, whose 21,468 cells lie
nearest the planned 24,000. No logic was added or removed to reach a
size, and the planned partition size of 24,000 cells in section 1 stands
as the estimate it was.
Throughput does not depend on L. The value is set once,
in ``anther_pkg``, and the partitions are instantiated without a
parameter override.

8. Late change: demotion at the last lossless tag
=================================================

8.1 Change
----------

After the block was frozen at commit ``f6b671b``, architecture sent one
late change to the bounce rule. A packet that arrives on tag L-1 and
bounces again is demoted instead of saturating at L-1. It leaves with tag
and priority L, the first lossy tag, and is charged to the shared lossy
pool. It stays in the priority group it arrived on, group L-1 of its
ingress port, because that group drives PFC upstream. Bounces from the
lower lossless tags, and every packet that does not bounce, follow
section 3.1. The exact outcomes are given in the Anther-MMU Interface,
section 7.

The change is part of the design's RTL (``anther_tag_rewrite`` and
``anther_admission_lane``), so both speeds, the 1000 MHz levels and the
1100 MHz grade of section 9, take it from synthesis. It adds no state,
register or port. The charge path already selects the pool from the
rewritten tag whenever the group is lossless, and the record entry
already holds the group and the pool apart, so a demoted packet is
recorded with group L-1 and pool L and its release returns both charges
to where they were made with no change to the release path. The change
leaves the pipeline, the latencies of section 2 and the pins of section
5.4 as they are, and both levels keep the outline, pins and pin order of
the layouts of releases 1.0 to 1.2.

Releases 1.0 and 1.1 delivered the change as ECOs on the routed frozen
partition, one on all layers and one on metal only, which sections 8.3
to 8.7 describe. Their scripts, plans, patches and sign-off
configurations stay in ``eco/`` and ``signoff/`` outside the build, and
they run at commit ``771b998``, where the make targets and build folders
named in those sections exist. The current layouts do not need them.

8.2 Checks of a demoted packet
------------------------------

The decision has a group side and a pool side. The group side is
the count, the minimum guarantee, the headroom, the PFC state and the
ceiling of the group. The pool side is the scaled free space, which the
lane selects with the group index and which the group limits derive from
the pools that the group can charge. A demoted packet takes the group
side of group L-1 unchanged and the pool side of the lossy pool, that is
``F_L >> ALPHA_L``, the same term that the lossy groups use.

The other ways of judging a demoted packet, and the case that each fails,
are listed in the following table.

================================================  ============================================================
Pool side of a demoted packet                     Failing case
================================================  ============================================================
that of group L-1, pool L-1 alone (tag            With pool L at its size and pool L-1 empty, demoted packets
rewrite changed alone)                            are admitted dynamically at every edge, so the bound of
                                                  section 3.6 no longer holds for the lossy pool.
the smaller of pools L-1 and L for group L-1      Lossy traffic that fills pool L lowers XOFF of group L-1 to
(the rule of section 3.2 for the lower groups)    its minimum guarantee, and ports pause priority L-1 without
                                                  any bounce. It also adds a compare, a second shift and the
                                                  limit and XON selects of group L-1 to the group limits.
charged to the lossy group instead of             The packet is not charged to the group it arrived on, so its
group L-1                                         upstream sender is never paused for it and the headroom of
                                                  group L-1 does not cover it.
================================================  ============================================================

With the chosen rule, XOFF, XON and LIMIT of group L-1 are computed from
pool L-1 alone, so demoted packets do not change how traffic that does
not bounce is judged, and lossy traffic never pauses priority L-1 (the
second row of the table). A demoted packet has left the lossless class. It is admitted
against the lossy pool as lossy traffic is, and when the lossy pool is
full it is dropped once the minimum guarantee and headroom of group L-1
are used, without a pause. A packet is demoted only when it bounces on
tag L-1, which a packet sent on tag 0 reaches only by bouncing at every
lower lossless tag, so it is demoted at its L-th bounce (at L = 2, a
bounce at tag 0 and another at tag 1). Packets that bounce fewer times
keep the lossless class. Demoted packets of priority L-1 are lost
without a pause whenever they meet a full lossy pool, at a rate that the
rule tables and the lossy load set and that the design does not bound.

A demoted admission while PFC is clear can take the group count above
XOFF by one packet before PFC rises, as any packet of the group can, and
the ceiling is latched from the count at that edge, so the headroom kept
for packets in flight is never reduced.

The cells that group L-1 admits to pool L with ``F_L = 0`` come on top of
the bound of section 3.6. While PFC is clear a demoted packet then needs
``C + n <= MIN + HEADROOM``, and PFC follows pool L-1 alone, so the count
can stay at MIN + HEADROOM without a pause. When pool L-1 fills, PFC
rises and latches that count plus HEADROOM as the ceiling, and demoted
packets are admitted up to it. The lag of PFC adds nothing here, because
both checks limit the count itself. Pool L therefore needs a margin of
MIN + 2 x HEADROOM of group L-1 for every port that sends demoted
packets. In the worked case of the following table the lossy pool has
size 0, group L-1 has MIN 144 and HEADROOM 256, and every packet is 64
cells. The outcomes are those of ``+test=demotion`` in run
late-change-bench, where the reference model gave the same decisions.

=======================================================  ==========  ===========  ===========
Step                                                     Admitted    Group L-1    Pool L
=======================================================  ==========  ===========  ===========
seven demoted packets, pool L-1 free, PFC clear          6 of 7      384          384
another partition fills pool L-1, PFC rises              .           384          384
five demoted packets under the ceiling of 640            4 of 5      640          640
=======================================================  ==========  ===========  ===========

The lossy pool ends 640 cells above its size, within the margin of 656
and beyond the 400 of MIN + HEADROOM.

That margin holds while group L-1 has no cells in pool L-1 when its PFC
rises. The ceiling limits the group's count in both pools together, so
while PFC stays set, released cells of pool L-1 can be replaced by
demoted cells in pool L up to the ceiling with ``F_L = 0``. With the
settings above and an XON offset of 2,000, which keeps PFC set while
pool L-1 frees space, a paused group that held 1,000 cells in pool L-1
(ceiling 1,256) released 750 of them and then had four demoted packets
of 250 cells admitted, so the lossy pool held 1,000 cells (run
late-change-bench). For a port that sends both kinds of priority L-1
traffic the margin in pool L is therefore its ceiling, which pool L-1's
free space sets. The change does not correct this weakness.

8.3 ECO plan and logic cone
---------------------------

Two modules change. In ``anther_tag_rewrite`` the saturation at L-1 is
removed, so every bounce gives ``tag + 1`` and a bounce at L-1 gives L.
The group is computed from the arriving tag as before. In
``anther_admission_lane`` the scaled free space is selected with
``free_pool``, which is L whenever the lossy pool is charged and the group
otherwise. The signals that see the change are listed in the following
table.

=========================  ==============================================  ===========================
Module                     Signals that see the change                     RTL change
=========================  ==============================================  ===========================
anther_tag_rewrite         ``new_tag``, ``egress_priority``                changed
anther_admission_lane      ``pool_select``, ``free_pool``,                 changed
                           ``free_scaled``, ``s5_desc`` tag,
                           ``s5_priority``, ``s5_pool_select``,
                           ``s5_free_scaled``, ``charge_pool``,
                           ``s6_pool``
anther_pool_counters       charge of pool L instead of pool L-1            none
anther_pg_counters,        none, because the group is unchanged            none
anther_pfc_state,
anther_group_limits,
anther_record
=========================  ==============================================  ===========================

Every signal derived from the group keeps its frozen value, which covers
the counter select, the release fold, the minimum and headroom selects,
the ceiling select and ``s5_group``. The change therefore reaches the
frozen netlist only at the inputs of the stage-5 registers listed below,
for each lane at L = 2::

    demote         = BOUNCE & (tag == L-1)
    s5_desc[42]    = frozen & ~demote          (tag bit 0)
    s5_desc[43]    = frozen | demote           (tag bit 1)
    s5_priority[0] = frozen & ~demote
    s5_priority[1] = frozen | demote
    pool select    = L for a demoted packet
    s5_free_scaled = demote ? F_L >> ALPHA_L : frozen

The lane with the RTL patch (``eco/rtl``) was proven equivalent to the
frozen lane with these
intercepts written in RTL, by ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct -seq 2`` in yosys 0.69 at L = 2. All 2,217 equivalence
points, which pair every register and output of the lane, were proven.
The same check of the frozen lane against the intercepts leaves 28
unproven, the 26 intercepted register bits and two bits of
``charge_pool``. The combinational signals ahead of the intercepts
(``new_tag``, ``egress_priority``, ``pool_select``, ``free_scaled``) are
left out of the pairing, because the patch changes them where the
intercept changes their registers.

The cone was sized by synthesizing the frozen and the patched RTL. Each
was read with ``read_slang`` in yosys 0.69 at L = 2 and mapped with
``synth -flatten``, ``dfflibmap`` and ``abc -D 1000`` onto the ASAP7 RVT
libraries at SS with the flow's excluded cells. The intercepts of one lane
were mapped alone as well, once onto the flow's cells and once onto the
spare kinds only. The results are given in the following table.

=====================================================  ==========  ==========  =========================
Netlist                                                Frozen      Patched     Area, frozen to patched
=====================================================  ==========  ==========  =========================
tag rewrite, flow's cells                              8           11          0.642 to 0.977 um\ :sup:`2`
admission lane with group counters and PFC state       4,444       4,511       664.0 to 673.3 um\ :sup:`2`
intercepts of one lane, flow's cells                   .           54          5.0 um\ :sup:`2`
intercepts of one lane, spare kinds only               .           78          6.6 um\ :sup:`2`
=====================================================  ==========  ==========  =========================

The free-space select is most of the cone. Its 20 bits each need a
two-way select, against the four single gates and the decode of the tag
and priority change. The mapper's 78 spare cells come from NAND2 and NOR2
only, and the mapping of section 8.5 needs 31 cells for each lane.

8.4 Spare cells
---------------

The placement stage places spare clusters in two sets. One cluster goes
into every tile of a 6 x 10 grid over the core whose logic covers at least
a tenth of the tile, at the tile's centre of logic area. Four more go
beside each lane's tag rewrite, 4 um away in x and y on each side of the
centre of the lane's ``s5_priority`` and ``s5_group`` registers. Each
cluster holds 12 cells, and every logic input is tied low through the
cluster's own tie cell.

The spare cells of the routed frozen partition, 432 in 36 clusters (28 in
tiles, 8 beside the tag rewrite), are counted by kind in the following
table.

=================  ===========  ========================  =========
Kind               In cluster   Beside one tag rewrite    Partition
=================  ===========  ========================  =========
INVx2              2            8                         72
BUFx2              1            4                         36
NAND2x1            2            8                         72
NOR2x1             2            8                         72
AO22x1             1            4                         36
OA22x2             1            4                         36
XOR2x1             1            4                         36
SDFHx1             1            4                         36
TIELOx1            1            4                         36
**total**          **12**       **48**                    **432**
=================  ===========  ========================  =========

The stage-5 tag, priority and group registers lie beside the rewrite
clusters. The 20 ``s5_free_scaled`` registers do not. In lane 0 they lie
at x = 8.0 to 15.1 um and y = 104.5 to 143.6 um, 17 to 25 um west of the
rewrite clusters, and in lane 1 at x = 10.8 to 23.8 um and y = 5.7 to
35.9 um. Within 6 um of them lie 8 spare AO22 and OA22 cells in lane 0
and 12 in lane 1. Positions were read from the routed frozen partition's
DEF and netlist.

8.5 Mapping onto the spare cells
--------------------------------

The nets below were traced in the frozen routed netlist by the tracer
``eco/flow/trace_late_change.py``. It simulates the netlist on 4,096
random register states with the kit's cell functions, and takes a net to
carry a signal when their values agree on all of them. The tracer writes
the mapping as the ECO's plan (``eco/flow/late_change_plan.tcl``), and the
equivalence checks of the ECO'd partition proved it (run late-change-eco).

The pool select is held in three registers of each lane,
``u_admission.g_lane[l].u_lane.charge_pool[0..2]``. Synthesis named
``s5_pool_select`` after the lane's output ``charge_pool`` and kept all
three bits. Each bit p gates the lane's charge length into pool p in the
pool counters. Their D inputs in the frozen netlist are
``lossless & ~tag[0] & ~BOUNCE`` (pool 0), ``lossless & (tag[0] | BOUNCE)``
(pool 1) and ``~lossless`` (pool 2). A demoted packet must set the bit of
pool L and clear the bit of pool L-1. The bit of pool 0 is 0 for it in
both designs.

The record's pool field (entry bits 10:8) is written into
``g_lane[l].u_record.write_data[8..10]`` from ``s6_desc[44:42]`` and
``s6_group``. Bit 0 is ``s6_desc[42]`` and bit 2 is ``s6_desc[44]``, each
cleared for the lossy group, and bit 1 is ``s6_desc[43]``, set for it. The
``s6_desc`` tag registers copy the ``s5_desc`` tag registers, so the
intercepts of tag bits 0 and 1 write pool 10 (L) into the record of a
demoted packet, and bit 2 is 0 for it in both designs. No gate is needed
on the record path itself, and none of the three bits is left with its
frozen value.

``SDFH`` drives QN only, so the decode takes the tag and BOUNCE in the
registers' output polarity. Each intercept moves one register's D pin to
the output of a gate, whose other input is the old D net. An AO22 with
its second pair left on the cluster's tie acts as a two-input AND, an
OA22 that takes one signal on both inputs of each pair acts as a
two-input OR, and either with a select and its inverse on the two pairs
acts as a two-way select. The mapping for one lane at L = 2 is given in
the following table.

===================  =====================  ==============================================  =========
Signal               Cell                   Inputs                                          Cells
===================  =====================  ==============================================  =========
tag 1 and BOUNCE     NOR2x1                 QN of ``s4_desc[42]``, QN of ``s4_entry[0]``    1
not demote           NAND2x1                above, frozen lossless net (``s4_desc`` bits    1
                                            44 and 43 ANDed)
demote               INVx2                  not demote                                      1
select drivers       BUFx4f, new            demote, not demote                              2
select fanout        BUFx2                  each polarity to the 20 free-space selects      4
                                            and to the 2 pool selects
tag bit 0            AO22x1 as AND          old D net, not demote                           1
tag bit 1            OA22x2 as OR           old D net, demote                               1
priority bit 0       AO22x1 as AND          old D net, not demote                           1
priority bit 1       OA22x2 as OR           old D net, demote                               1
pool L-1 select      AO22x1 as AND          old D net of ``charge_pool[1]``, not demote     1
pool L select        OA22x2 as OR           old D net of ``charge_pool[2]``, demote         1
free space, 20 bits  AO22x1 or OA22x2       old D net, scaled free space of pool L,         20
                                            demote, not demote
===================  =====================  ==============================================  =========

Tag bit 2, priority bit 2 and the select of pool 0 are the same in both
designs, so 26 registers of each lane are intercepted. The scaled free
space of pool L is shared by both lanes. Sixteen of its bits are frozen
nets of the shift logic of group L. Bits 11, 13 and 15 exist only
inverted and take a spare INVx2 each, and bit 4 exists only as the AND
of two frozen nets and takes a spare NAND2x1 and INVx2. Each of the 20
bits then gets a new BUFx4f at its source. The two new branches run 30
to 70 um to the lanes, and on the frozen drivers they left the LIMIT
sums of group L 38 ps short of setup at SS, with 30 pins over the slew
limit (first build of run late-change-eco).

The decode sits in the spare cluster nearest the frozen lossless net's
driver (a tile cluster in each lane), because that net is on a timed path
of the group counters. Taken 50 um away to the rewrite clusters, it cost
60 ps of setup in lane 0 in the first build. The tag and priority gates
take the lane's rewrite clusters. A spare AO22 or OA22 within 12 um
(Manhattan) of its register serves a free-space select, and 11 (lane 0)
and 14 (lane 1) selects have none and are new AO22x1 instances placed at
their registers. The partition uses 46 spare cells (2 NOR2x1, 3 NAND2x1,
6 INVx2, 8 BUFx2, 13 AO22x1, 14 OA22x2) and 49 new cells (25 AO22x1, 24
BUFx4f), no spare flop and no XOR.

8.6 ECO bounds
--------------

The all-layer ECO was made on a copy of the routed frozen partition
(``make eco-partition``). Its bounds were recounted for the mapping of
section 8.5, with both pool-select bits and the record's pool field
intercepted (Anther-MMU Design Review, rows 25 and 30). They are given in
the following table, each with its reason. The four bounds named by a
figure (``cells_added``, ``cells_removed``, ``cells_moved`` and
``nets_rerouted``) are goals of the ECO's sign-off configuration, and its
frozen check counts them against the frozen final database.

============================  ============  ===========================================================
Item                          Bound         Reason
============================  ============  ===========================================================
registers intercepted         52            26 for each lane (tag bits 0 and 1, priority bits 0 and
                                            1, the selects of pools L-1 and L and the 20 free-space
                                            bits)
spare cells put to use        46            for each lane 3 decode gates, 4 select buffers, 4 tag and
                                            priority gates and 2 pool-select gates (26), the 15
                                            free-space selects with a spare AO22 or OA22 within 12 um,
                                            and 5 gates for the free-space bits of pool L that exist
                                            only inverted or as a product
cells_added                   49            25 free-space selects with no spare in reach, 20 buffers
                                            of the free space of pool L, and the demote and not-demote
                                            drivers of each lane (4)
cells_removed                 0             the frozen cone stays in use behind the intercepts
cells_moved                   0             every frozen cell is locked while the new cells are
                                            legalized, and the spares are rewired where they stand
nets_rerouted                 230           195 nets whose pins change (52 old and 52 new D nets,
                                            18 decode and select nets, 25 nets of the free space of
                                            pool L, 6 frozen decode inputs and 21 frozen free-space
                                            nets that gain a load, 21 spare tie nets that lose
                                            loads), and up to 35 neighbouring nets whose wires the
                                            router moves to clear its violations (19 in run
                                            late-change-eco)
partition pins, macros        0             outline, pins, pin order and macro placement are frozen
clock nets                    0             no spare flop is used
============================  ============  ===========================================================

The free-space select adds one gate and its wire to the path from the
free-space input register through the shift and the group select to
``s5_free_scaled``, which is the late input of the margin stage (section
3.5). Those registers had 105 ps of setup slack or more at SS on the
frozen routed partition, and the ECO'd partition had +14.4 ps at SS over
all paths against +15.0 ps frozen (run late-change-eco). The pool select
adds one gate ahead of the ``charge_pool`` registers, off the counter
loop of section 2.4.

8.7 Metal-only form
-------------------

Release 1.1 also delivered the change as a metal-only ECO, for a
partition whose base layers are already in the fab at the freeze. Every
cell of the frozen routed partition, fill and taps included, keeps its
master, place and orientation, and only spare cells and the input pins of
frozen cells are rewired (``make eco-metal``, plan
``eco/flow/metal_only_plan.tcl``, written by
``eco/flow/trace_metal_only.py``). Both forms take the same RTL patch on
the frozen RTL.

The all-layer mapping does not carry over. Its 25 free-space selects with
no spare AO22 or OA22 within 12 um (section 8.5) and its 24 BUFx4f have
spare stand-ins in count, but not in reach or drive. The 20 bits of the
free space of pool L would each need a tree of spare BUFx2 cells, because
on their frozen drivers the LIMIT sums of group L were 38 ps short of
setup at SS.

The metal-only form therefore moves the lane's choice of pool instead of
selecting each bit. The frozen free-space select is a region of gates
that feeds only the 20 ``s5_free_scaled`` registers of the lane (77 gates
in lane 0 and 84 in lane 1). The lossless decode reaches it through 40
input pins on the nets of its repair-buffer tree, 24 that read lossless
and 16 that read its inverse. With lossless low the region gives the free
space of pool L whatever the tag. Each of those 40 pins moves to a new net
that carries ``select = lossless & ~(tag == 1 & BOUNCE)``, or its inverse,
so a demoted packet takes the free space of pool L and every other packet
keeps the frozen choice. The other loads of the decode stay on their
frozen nets. The tracer checks the region's 20 outputs against
``demote ? F_L >> ALPHA_L : frozen`` on 4,096 random register states, and
the equivalence check of the sign-off proves the result. The tag, priority
and pool-select intercepts are those of section 8.5, on spare AO22 and
OA22 cells. No BUFx4f, no free-space buffer of pool L and no new select is
needed.

The cells of one lane at L = 2 are given in the following table.

===================  ==============  ===============================================  ============  =========
Signal               Spare cell      Inputs                                           Cluster       Cells
===================  ==============  ===============================================  ============  =========
tag 1 and BOUNCE     NOR2x1          QN of ``s4_desc[42]``, QN of ``s4_entry[0]``     decode        1
select, root         OA22x2          the same two QN (A pair), a lossless buffer      decode        1
                                     (B1), B2 on the tie
not demote           NAND2x1         tag 1 and BOUNCE, the lossless buffer            decode        1
demote               INVx2           not demote                                       decode        1
not demote, driven   BUFx2           not demote                                       decode        1
select               BUFx2           select root, to 24 pins                          near pins     1
select inverse       INVx2           select, to 16 pins                               near pins     1
tag bit 0            AO22x1 as AND   old D net, not demote                            rewrite       1
tag bit 1            OA22x2 as OR    old D net, demote                                rewrite       1
priority bit 0       AO22x1 as AND   old D net, not demote                            rewrite       1
priority bit 1       OA22x2 as OR    old D net, demote                                rewrite       1
pool L-1 select      AO22x1 as AND   old D net of ``charge_pool[1]``, not demote      within 15 um  1
pool L select        OA22x2 as OR    old D net of ``charge_pool[2]``, demote          within 15 um  1
===================  ==============  ===============================================  ============  =========

The decode reads lossless from the buffer of the decode tree that loses
the most pins to the select (``net3897`` in lane 0, ``net3902`` in lane
1), and sits in the spare cluster nearest it. The AND gate that makes
lossless and its inverter lie on the group counters' path to
``charge_count`` (43 ps of setup at SS on the frozen partition). In the
first build the select took the inverter's net as an input from 57 um
away, which cost that path 32 ps (run late-change-metal).

8.7.1 Spares and reach
^^^^^^^^^^^^^^^^^^^^^^

The form uses 26 of the 432 spare cells, 13 in each lane, and no spare
flop or XOR. The spares needed are given against those free within 15 um
(Manhattan) of each intercepted register, or of the centre of the pins
that a select driver serves, in the following table. The tracer took
each count from the frozen routed partition's DEF just before it chose
that cell, so the cells already chosen are not counted as free.

==========================  ===========  ============================  ============================
Use                         Kind         Free within 15 um, lane 0     Free within 15 um, lane 1
==========================  ===========  ============================  ============================
tag bit 0                   AO22x1       6 (nearest 4.9 um)            6 (nearest 0.5 um)
tag bit 1                   OA22x2       6 (nearest 3.2 um)            6 (nearest 3.9 um)
priority bit 0              AO22x1       4 (nearest 3.1 um)            5 (nearest 2.3 um)
priority bit 1              OA22x2       4 (nearest 1.7 um)            5 (nearest 4.1 um)
pool L-1 select             AO22x1       2 (nearest 6.5 um)            2 (nearest 12.9 um)
pool L select               OA22x2       2 (nearest 3.9 um)            1 (nearest 7.8 um)
select driver               BUFx2        2 (nearest 8.2 um)            1 (nearest 11.0 um)
select inverse              INVx2        4 (nearest 8.7 um)            2 (nearest 11.0 um)
decode                      NOR2x1,      one cluster holds all five    one cluster holds all five
                            OA22x2,
                            NAND2x1,
                            INVx2,
                            BUFx2
==========================  ===========  ============================  ============================

The spares used by kind are 2 NOR2x1, 2 NAND2x1, 4 INVx2, 4 BUFx2, 6 AO22x1
and 8 OA22x2.

8.7.2 Wires and timing
^^^^^^^^^^^^^^^^^^^^^^

The routed length of each new net was read from the metal-only partition's
DEF (``build/metal_partition/reports/eco_wire_lengths.rpt``), and its load,
worst transition and the setup slack of the worst path through it at SS
from the sign-off parasitics (``make eco-metal-timing``), both in run
late-change-metal. The nets of lane 0 are given in the following table,
with lane 1 in parentheses.

=====================  ============  ==============  ===============  ===============  ===================
Net                    Pins          Length, um      Load, fF         Transition, ps   Setup at SS, ps
=====================  ============  ==============  ===============  ===============  ===================
not demote, driven     4 (4)         102.1 (93.7)    20.7 (17.1)      166.3 (155.4)    +410.5 (+389.3)
demote                 7 (7)         101.7 (95.3)    22.7 (19.3)      180.6 (177.4)    +429.1 (+435.3)
select root            2 (2)         34.4 (18.8)     7.4 (4.0)        66.6 (45.2)      +192.1 (+211.0)
select                 26 (26)       31.8 (43.5)     17.9 (20.1)      148.7 (160.6)    +192.1 (+211.0)
select inverse         17 (17)       24.7 (28.0)     15.8 (16.0)      139.9 (144.7)    +192.1 (+211.0)
=====================  ============  ==============  ===============  ===============  ===================

Every transition is well inside the limit of 320 ps. The farthest select
pin, ``_27743_/A1`` in lane 1, stands 19.3 um from its BUFx2, beyond the
15 um reach that section 8.7.1 counts from the pins' centre. On the frozen
partition the select paths from the stage-4 tag registers to
``s5_free_scaled`` had 297 to 429 ps of setup slack at SS.

The decode changes the load of the group counters' path to
``charge_count``, which starts at ``s4_desc[44]`` and ``s4_desc[43]``,
runs through the AND gate that makes lossless and its inverter, and has
the least setup slack of the nets that the plan touches. The nets of that
path and of the decode inputs are given, frozen and metal-only, in the
following table. The lossless buffer that the decode reads stands at
(26.3, 95.3) um in lane 0 (``place3897``), 7 um from the decode cluster.

=====================================  ==============  ================  ================================
Net, lane 0 (lane 1)                   Pins            Load, fF          Worst setup through it, ps
=====================================  ==============  ================  ================================
lossless (``_18801_``, ``_18196_``)    9 to 6          16.9 to 16.0      +43.1 to +53.8
                                       (14 to 7)       (24.8 to 19.4)    (+48.6 to +71.0)
inverse (``_18802_``, ``_18197_``)     19 to 12        15.2 to 11.5      +43.1 to +60.1
                                       (14 to 9)       (9.5 to 6.8)      (+48.6 to +89.2)
lossless buffer read by the decode     27 to 15        20.2 to 14.1      +58.2 to +93.7
(``net3897``, ``net3902``)             (32 to 17)      (24.9 to 15.7)    (+54.6 to +106.7)
QN of tag bit 0 (``_02679_``,          26 to 28        27.2 to 27.9      +78.8 to +81.8
``_00352_``)                           (34 to 36)      (36.2 to 39.6)    (+85.0 to +76.5)
QN of BOUNCE (``_02724_``,             3 to 5          1.4 to 8.5        +624.6 to +305.7
``_00397_``)                           (4 to 6)        (3.9 to 19.2)     (+696.0 to +211.0)
=====================================  ==============  ================  ================================

The worst setup at ``charge_count`` moves from +43.1 to +56.8 ps in lane
0 and stays at +55.8 ps in lane 1, because the lossless tree sheds the
select's pins. The data paths into ``s5_free_scaled`` keep +122.3 ps
(lane 0) and +105.0 ps (lane 1) against +123.7 and +105.5 ps frozen.

Hold at FF was measured at the same endpoints. New paths from the QN of
tag bit 0 and BOUNCE reach every ``s5_free_scaled`` register through the
select root, and the frozen loads of the lossless tree see earlier
arrivals as the tree sheds pins. The worst hold at FF of each group of
endpoints is given, frozen and metal-only, in the following table.

==========================================  ================  ================
Endpoints, lane 0 (lane 1)                  Frozen, ps        Metal-only, ps
==========================================  ================  ================
``charge_count``                            +54.8 (+79.3)     +54.8 (+79.3)
``s5_free_scaled``                          +98.4 (+109.3)    +98.6 (+109.4)
tag and priority bits 0 and 1               +49.5 (+32.2)     +66.5 (+49.0)
``charge_pool[1]`` and ``charge_pool[2]``   +84.8 (+65.0)     +96.8 (+100.2)
==========================================  ================  ================

The worst hold at FF through any net that the plan touches is +35.8 ps
(the QN of tag bit 0 in lane 1, +34.9 ps frozen), so no hold repair is
needed. A repair would have to use a spare BUFx2 or INVx2 pair in reach.

8.7.3 Bounds
^^^^^^^^^^^^

The bounds of the metal-only form are given in the following table, each
with its reason. ``cells_added``, ``cells_removed``, ``cells_resized``,
``cells_moved`` and ``nets_rerouted`` are goals of its sign-off
configuration, whose frozen check also keeps the base layers.

============================  ============  ===========================================================
Item                          Bound         Reason
============================  ============  ===========================================================
registers intercepted         12            6 for each lane (tag bits 0 and 1, priority bits 0 and 1,
                                            the selects of pools L-1 and L)
frozen pins moved             80            40 for each lane, the free-space select's pins on the
                                            lossless decode
spare cells put to use        26            13 for each lane
cells added, removed,         0             spare cells are rewired where they stand, and frozen cells
resized, moved                              only have input pins moved
nets rerouted                 80            62 nets whose pins change (12 old and 12 new D nets, 14
                                            decode and select nets, 6 frozen decode inputs, 7 frozen
                                            decode-tree nets that lose pins, 11 spare tie nets that
                                            lose loads), and up to 18 neighbouring nets whose wires
                                            the router moves to clear its violations (9 in run
                                            late-change-metal)
base layers                   unchanged     every cell, fill and tap in its frozen place
============================  ============  ===========================================================

9. Speed grade 1100 MHz
=======================

9.1 Grade
---------

The chip's faster grade runs the core clock at 1.1 GHz (period 0.909 ns)
and the AXI4-Lite clock at 550 MHz, still divided by two from it and
synchronous. The block drops into the same slot of the chip's floorplan,
so the block and the partition keep the outline, pins and pin order of
the 1000 MHz levels. The grade is its own pair of levels,
``anther_partition_1100`` and ``anther_mmu_1100``, beside
``anther_partition`` and ``anther_mmu``.

The function is the design's own RTL, demotion included (section 8), at
``LOSSLESS_TAGS`` = 2, with all 40 SRAMs, four mirrored partitions and
every unit at its 1000 MHz size, laid out from synthesis on. The grade
tree (``build/grade_1100/tree``) is a copy of the sources with the
grade's patches and constraints from ``grade_1100/`` applied. They
set the following:

* the grade's constraints in place of the functional ones
* the partition outline of 100.224 x 158.220 um (section 5.2) in place
  of the one that the starting utilization gives
* the periods in the design descriptions, so that the bench and gate
  simulation run at 0.909 ns
* a synthesis target of 909 ps for the top, and the top's flavour-swap
  round of section 9.3
* the partition's routing changes and its routed ECO of section 9.8
* the top's fourth routed round of section 9.8

The figures of sections 9.2 to 9.6 are records of runs gap-1100,
partition-1100 and top-1100 and of releases 1.1 and 1.2. They were
measured on the RTL of those releases, which took the demotion as a patch
and came before the repairs of the count widths, XON, the decision at a
PFC rise and the readies at reset (Anther-MMU Interface, sections 3.3,
3.5 and 5.2 to 5.5). Section 9.8 gives the figures of release 2.2, which builds
the grade on the repaired RTL.

The grade's limits are those of section 4 at the new period, with each
top port budget at the share of the period that it has at 1000 MHz, as
given in the following table. Uncertainty (30 ps setup, 8 ps hold), OCV,
corners, scan shift at 100 MHz, the SLVT share of at most 28% at each
level, the static drop shares of section 6.2, the routing layers, the
channel width, full scan and clock gating, throughput, latency and
free-space lag are as at 1000 MHz. The SRAM powers are the 1000 MHz
estimates scaled with the clock, 3.3 mW for each ``fakeram_256x128`` and
1.65 mW for each ``fakeregfile_128x64``.

==========  =====================  ========  =========
Group       Clock                  1000 MHz  1100 MHz
==========  =====================  ========  =========
ingress     clk                    400 ps    364 ps
PFC         clk                    500 ps    455 ps
enqueue     clk                    450 ps    409 ps
release     clk                    550 ps    500 ps
AXI4-Lite   axi_clk (1.818 ns)     800 ps    727 ps
reset       own                    500 ps    455 ps
scan        clk in func mode       500 ps    455 ps
==========  =====================  ========  =========

9.2 Gap at 0.909 ns
-------------------

Before any build of the grade, the layouts of release 1.1 were timed at
0.909 ns with the grade's constraints on the parasitics that their
sign-off extracted (``make grade-gap``, run gap-1100). The routed
metal-only partition was timed alone (partition budgets of 545 ps, 455 ps
on the pool and scan ports), the top alone on the partition's timing
view, as sign-off times it, and both levels flat, the top with four
copies of that partition.
Each setup endpoint at SS is given one class by its start and end. The
table gives, for each class, the failing endpoints and the worst slack in
ps, and for the partition the total negative slack. In the flat columns
each partition class counts all four copies.

==================  ====================================  =======  ======  ========  =====  ======  =======  ======
Class               Paths                                 Part.    worst   TNS       Top    worst   Flat     worst
                                                          failing                    fail.          failing
==================  ====================================  =======  ======  ========  =====  ======  =======  ======
statistics          drop counters, 25-bit increment       14       -76.2   -471.5    .      .       56       -76.2
group limits        threshold registers to PFC limits,    82       -67.0   -2,478.8  .      .       328      -67.0
                    dynamic base and ceilings
pool totals         top: sum of the partitions' pool      .        .       .         42     -54.9   42       -54.9
                    counts, free space
counter loop        section 2.4, with its forward and     264      -53.2   -5,551.0  .      .       1,056    -53.2
                    the pool counters
ports               partition pins; top: block pins       0        +16.0   0         9      -31.5   23       -50.2
spine registers     top: pool total to the overcommit     .        .       .         1      -32.2   1        -32.2
                    flag
register bus        partition register requests           1        -4.4    -4.4      .      .       4        -4.4
AXI4-Lite           top: slave and bridge (axi_clk)       .        .       .         0      +30.6   0        +30.6
channel             top registers to and from the         .        .       .         0      +174.2  0        +148.4
                    partitions
SRAM reads          SRAM output to a register             0        +195.5  0         .      .       0        +208.4
SRAM writes         register to an SRAM input             0        +346.2  0         .      .       0        +346.2
other               every other register path             0        +20.1   0         0      +200.1  0        +22.1
**all**                                                   **361**  -76.2   -8,505.7  52     -54.9   1,510    -76.2
==================  ====================================  =======  ======  ========  =====  ======  =======  ======

The flat run counts the top's port budgets from the mean clock arrival of
every register of both levels, and sign-off from the top's own registers,
so the flat port figures differ from the top's by a few tens of ps. The
top column is the one that sign-off judges. The flat total negative slack
is -34,922.7 ps.

Every failing class lies in logic whose layout in release 1.1 had some
slack at 1000 MHz and so was never repaired. The worst statistics path starts
at an ``SDFHx1`` scan flop whose output has a 142 ps slew and runs
through a chain of ``OR5x1`` and ``OR4x1`` cells, mostly R (arriving at 1,120.2 ps against 1,043.9 ps required). The worst
group-limit path runs from a threshold
register through one buffer with 91 loads. The counter loop's worst
paths run from ``s5_release_same`` and ``charge_count`` into
``pg_count``, and from ``s5_free_scaled`` into the error pulse. The
pool totals run a 20-bit carry chain of ``MAJx2`` cells, and the spine
register's path follows it. The failing block ports are the far row's
enqueue outputs (-28.3 ps) and release inputs (-31.5 ps), whose
registers stand in the spine beside their partition pins (section 5.7),
so that the budget holds clock to output, or input to register, and up
to 335 um of wire. SRAM reads, SRAM writes and the channel keep at least
148 ps.

9.3 Fixes by class
------------------

Each class is fixed at its cause. Threshold and size are chosen together
first, then restructuring, register and macro placement and the clock
tree, and the RTL only where a placed-timing report shows a miss that
none of these answers.

Synthesis gives the same netlist at 0.909 ns as at 1.0 ns. ABC's delay
script maps for the least delay whatever the target, so the partition
comes out at 22,020 cells and the top at 6,484, cell for cell as in
release 1.1. The synthesis target therefore restructures nothing.
Restructuring by other means, such as a parallel-prefix carry for the
pool totals' 20-bit chain, was not tried, because size, threshold and
clock flavour closed every class.

The flow's repair picks threshold and size together, as section 7.1
asks. Timing-driven placement, the tree stage's timing repair, the
global-route repair and the top's first post-route round try, on the
failing endpoints only, removing a buffer, a faster threshold, a larger
size, a new buffer, a cloned driver and a split load. At 0.909 ns they
reach the statistics counters, the group limits and the counter loop,
which had slack at 1.0 ns and were left alone. Since only failing cones
are touched, most cells keep R or L.

The fixes and their effect are given in the following table, slack at SS
in ps. Before is the gap of section 9.2, after is the grade's sign-off
netlist and parasitics timed the same way, the partition and the top
each alone (``make grade-classes``).

==================  ======================================  ========  ========
Class               Fix                                     Before    After
==================  ======================================  ========  ========
statistics          size and threshold, placed repair       -76.2     +28.7
group limits (1)    size and threshold, placed repair       -67.0     +10.9
counter loop        size and threshold, placed repair       -53.2     +29.1
register bus        size and threshold, placed repair       -4.4      +36.3
pool totals         placed and post-route repair, then      -54.9     +9.3
                    the third round's flavour swaps
spine registers     as pool totals                          -32.2     +19.3
ports (top)         size and threshold on the far row's     -31.5     +20.0
                    enqueue outputs and release inputs
==================  ======================================  ========  ========

(1) The PFC state registers count with the group limits. Their worst path
starts at a group counter (``pg_count[18]`` to ``u_pfc_state.pfc[1]``).

Flat timing across both levels (``make grade-flat-timing``), which counts
the top's port budgets from the top's own registers as sign-off does,
reads +9.3 ps of setup at SS (the pool totals' free space), +11.0 ps of
hold at SS and +5.4 ps at FF in both modes, and +6,965 ps of shift setup.

The partition placed at -26.5 ps with 5 failing endpoints (TNS
-61.5 ps), within 5% of the period before its clock tree. It read +7.8 ps
after the tree stage's repair and +17.5 ps after global-route repair
with no overflow, and signed off at +10.9 ps (run partition-1100). The
top placed at -37.1 ps with 15 failing endpoints (TNS -196.0 ps), also
within 5%: two partition scan outputs through the top in the functional
mode and the far row's enqueue outputs. It read +11.6 ps after the tree
and -13.3 ps after global route with no overflow (run top-1100).

The top's first post-route round repaired to +6.7 ps and rerouted the
whole block, which left two free-space bits of the pool totals at -1.5
and -0.3 ps. Their path is a 20-bit carry chain that is SL throughout,
launched by a pool size register behind a clock gate that reaches it
20 ps after the mean. The second round's flavour swaps could not move it,
and the resizer's own sizing and pin swaps stopped with a segmentation
fault on the routed database. A third round therefore swaps flavours
alone and keeps every wire: the launching register takes its L twin, and
the clock buffers of the capturing registers their R twins, each kept
only where setup improves and hold in both modes does not fall. One
register and four clock buffers changed (one leaf and three buffers a
level up), and the top signed off at +9.3 ps (run top-1100). Each swap
was judged on the worst hold at SS and FF in the functional and shift
modes. These four buffers are R, against the L that section 7.1 gives
clock buffers, as useful skew for the registers behind them: the leaf
drives 9 registers, and the three buffers a level up 126, 119 and 117 of
the top's 1,901, among them pool-total, enqueue, ingress and release port
registers and no partition clock pin. The own target check runs on the
final database, swaps included, and puts the ``clk`` registers' mean
2 ps from its target at SS and 10 ps at FF. Every port path of the top
keeps at least +20.0 ps.

Register and macro placement stay as at 1000 MHz (sections 5.3 and
5.7). The far row's port registers stay beside their partition pins.
Moving them into the channel would split their wire between the two
budgets, but it overflowed the top's global route in run
route-top-channel, and the enqueue outputs closed by repair.

The clock trees are built as at 1.0 GHz (section 4.5). The partition's
register latency at SS is 174 to 228 ps with 54 ps of skew, inside the
300 ps budget. In release 2.2 the top's ``clk`` registers lie +5 ps from
their target at SS and -11 ps at FF, and the ``axi_clk`` registers +25
and -16 ps.

No RTL change was made. Placed timing at both levels was within 5% of
the period, and every remaining miss closed by size, threshold or clock
flavour, so no placed-timing report gave a reason for one.

9.4 Partition port budgets
--------------------------

The partition's budgets are derived again from the top's timing at
0.909 ns. Each top share is that of 1.0 GHz scaled with the period, so
the top keeps 545 ps for its port registers and the spine wires on every
group except the pool and scan ports, which keep 455 ps. The partition
keeps the rest of the period, from which its own paths also lose the
30 ps of uncertainty. Flat timing across both levels at
0.909 ns gives the slack through each group's partition pins at SS:
+165.0 ps into a partition and +224.3 ps out of one on the 545 ps groups,
and +336.1 ps and +451.8 ps on the pool ports.

The budgets are given in the following table.

==========  ===============================  ========  =========  ==========
Group       Partition ports                  Top       Partition  At 1.0 GHz
==========  ===============================  ========  =========  ==========
pool        ``pool_free``, ``pool_count``    455 ps    454 ps     500 ps
scan        ``scan_*`` (func mode)           455 ps    454 ps     500 ps
all others  ingress, release, enqueue, PFC,  545 ps    364 ps     600 ps
            register bus, reset
shift mode  every port                       2.5 ns    .          2.5 ns
==========  ===============================  ========  =========  ==========

9.5 Power and static drop
-------------------------

Power is the sign-off's figure on the workload run at TT, with the SRAM
estimates of section 9.1. Leakage is that of the level's own cells. The
figures of release 1.1 at 1000 MHz and of the grade are given in the
following table.

==================  =========  =========  ===========  ===========  ======  ======
Level               Total,     Total,     Leakage,     Leakage,     SLVT    SLVT
                    1000 MHz   1100 MHz   1000 MHz     1100 MHz     1000    1100
==================  =========  =========  ===========  ===========  ======  ======
anther_partition    74.76 mW   82.09 mW   1.335 mW     1.336 mW     11.7%   10.5%
anther_mmu (block)  305.79 mW  335.83 mW  0.032 mW     0.045 mW     10.4%   12.9%
==================  =========  =========  ===========  ===========  ======  ======

Power rises about 10% with the clock, since switching and the SRAM
estimates scale with it. The partition uses fewer SLVT cells than that
of release 1.1 but has 455 more cells (25,200 against 24,745) and 2% more
cell area, so it leaks the same. The top's SLVT share rises by 2.5
points, which adds 0.013 mW of leakage, under 0.01% of the block's
power. The block's figure holds the four partitions (4 x 82.09 mW) and
7.47 mW of the top's own.

The static drop of each rail is given in the following table. The top's
analysis feeds each partition's current into its supply pins, as in
section 6.1. Every figure rests on the SRAM power estimates and is an
estimate.

================  ==========  ==========  ==========  ==========  =========
Level             VDD, 1000   VSS, 1000   VDD, 1100   VSS, 1100   Limit
================  ==========  ==========  ==========  ==========  =========
anther_partition  0.380%      0.368%      0.417%      0.404%      1.0%
anther_mmu        0.996%      0.768%      1.093%      0.843%      2.0%
================  ==========  ==========  ==========  ==========  =========

The worst rails add up to 1.51% against the 3.0% of section 6.2.

9.6 Margins of the review cases
-------------------------------

The margins that the cases of the grade's review rest on are given in the
following table, from the grade's sign-off and flat timing, slack in ps.

=====================================  =========  ===========================================
Case                                   Slack      Path or figure
=====================================  =========  ===========================================
counter loop, forward into the         +36.8      ``charge_count[8]`` to ``pg_count[80]``, lane 1
group counters, SS
counter loop into the pool counters    +34.2      ``s5_ceiling[4]`` to ``g_pool[2].count[6]``
stage before the loop, SS              +29.1      ``s4_desc[43]`` to ``charge_count[14]``, lane 1
group counter to PFC state, SS         +10.9      ``pg_count[18]`` to ``u_pfc_state.pfc[1]``, lane 1
record SRAM read, SS                   +109.2     read data to ``release_entry[2]``, lane 0
rule SRAM read, SS                     +229.5     read data to the register bus readback
                                                  (``g_rule_data[3].data_value[29]``)
rule SRAM read into the lookup, SS     +267.4     read data to ``s4_entry[1]``, lane 1
flat setup, SS                         +9.3       pool totals' free space
far pair's channel path, SS (flat)     +165.0     ``u_south_ports/part_rel_valid[2]`` to
                                                  ``u_part_ne`` record read enable
hold at FF, partition                  +6.0       SLVT 10.5%
hold at FF, top                        +8.6       SLVT 12.9%
hold at FF, flat                       +5.4       func and shift modes
static drop                            1.51%      0.417% partition plus 1.093% top
scan shift                             pass       4 chains of 730 to 731 flops in the partition
                                                  (2,922), 20 chains of 88 to 731 at the block
                                                  (13,586); shift setup +6,965, shift hold
                                                  +11.0 at SS and +5.4 at FF (flat)
=====================================  =========  ===========================================

Of the endpoints whose worst path starts at an SRAM's read data, the rule
SRAMs' end at ``s4_entry`` and at the register bus readback
(``g_rule_data``), and the record SRAMs' at ``release_entry``. The group
limits and the counter loop start from those registers and count in
their own classes above. The record read lost 86 ps of margin against
release 1.1 (+195.5 ps), with the same netlist and macro placement, and
keeps +109.2 ps. Its cause was not traced. The SRAMs are timed on their
typical-only views with derates of 10% instead of 5%, and their
minimum period and pulse width are judged by the sign-off's slack check
at 0.909 ns.

The scan shift check traces every chain from its scan input to its scan
output on the stitched databases, then shifts random patterns through
each chain for the longest chain's length plus 64 cycles and compares 64
bits at each scan output after that chain's own length. The third
round's flavour swaps change no connection, so the stitched netlists
stand for the final ones. Shift timing is judged by the sign-off's shift
mode and by flat timing.

9.7 Checks
----------

The grade is judged by its own sign-off configurations,
``signoff/anther_partition_1100.toml`` and
``signoff/anther_mmu_1100.toml``. Each includes the grade's limits and
has a ``[frozen]`` table that holds the outline, pins and pin order to
those of the 1000 MHz partition and block. The bench, with every test,
and gate simulation run at 0.909 ns. The own checks run on the grade: scan shift through every
chain, four-state reset, targets (SLVT share, pin sides, clock targets at
SS and FF, channel widths) and flat timing across both levels at
0.909 ns, in the functional and shift modes at SS and FF.

9.8 Release 2.2
---------------

The grade is built on the design's RTL with the six repairs (Anther-MMU
Interface, sections 3.3, 3.5 and 5.2 to 5.5), with the same outline,
pins and pin order. The partition's layout is that of release 2.0, whose
netlist equals this RTL's: it synthesizes to 24,851 cells, and its
starting utilization on the outline of section 5.2 is 54.8%. The top is
release 2.2's, laid out again from the tree stage of release 2.1's
placed top with both delay chains sized against the target (section
4.5): five L stages on ``clk``, the newest a BUFx6f, and 20 SL stages on
``axi_clk``, the newest a BUFx6f.

The partition's detailed router treats the slivers between stacked SRAMs
(0.144 um) as obstructed on M1 to M4 from a micron east of their west
edge, runs its first pass to 40 iterations and reroutes the nets round
each marker; scan enable pins that miss hold get delay buffers as scan
inputs do. The partition's routed ECO moves late port registers to the
leaf of the nearest port register of the same tree that arrives no more
than 38 ps after the port registers' mean, times the nets that it
changes on placement estimates under the routed parasitics, puts a
repeater midway on each routed wire that misses its slew limit or delays
a setup miss by more than 20 ps, and repairs setup at a 10 ps margin
without removing buffers. Routed wires of the partition carry up to five
times the capacitance of a placement estimate on their pins (1.16 times
at the median for nets over 30 um), which the resizer does not see.

The top's fourth routed round reads the constraints again over the
routed parasitics, so that the port budgets count from the register at
the routed mean arrival as sign-off reads them, puts a repeater on each
long routed wire as the partition's ECO does, and repairs hold to 5 ps.
The second round's new nets keep off M6 over the partitions, and its new
cells keep one free site on each side. On release 2.2's top the second
round swapped two cells' flavours and added three hold cells, and the
third and fourth rounds found nothing to repair and passed the database
on unchanged.

Both levels give SIGNOFF PASS with ``--release`` (the partition in
record signoff-release-2.1, the block in record signoff-release-2.2),
slack in ps:

==================  =========  ======================  =========  ===========
Level               Setup, SS  Hold, SS / TT / FF      Port skew  Static drop
==================  =========  ======================  =========  ===========
anther_partition    +11.2      +18.2 / +15.8 / +6.3    34.2       0.417%
anther_mmu (block)  +10.9      +6.7 / +10.2 / +9.1     26.0       1.103%
==================  =========  ======================  =========  ===========

The port skew limit is 45.5 ps (5% of the period). Power is 82.86 mW for
the partition and 339.04 mW for the block. Flat timing across both levels
reads +10.9 ps of setup at SS, hold +6.7 ps at SS and +5.8 ps at FF, and
scan shift passes through the partition's 4 chains (3,134 flops) and the
block's 20 chains (14,470 flops) on the netlists that sign-off wrote
from the final databases. The target check misses the partition's
starting utilization (54.8% against 53 +- 1%) and passes the top's
trees: ``clk`` +5 ps at SS and -11 ps at FF from its target, ``axi_clk``
+25 and -16 ps.

Release 2.3 builds the grade again from an empty build folder, with the
top's M3 obstructions beside the partitions' sides of section 5.6. The
partition equals release 2.0's in every sign-off figure, and the block
gives SIGNOFF PASS with ``--release`` with setup +11.6 ps at SS, hold
+6.7 / +8.7 / +7.6 ps at SS, TT and FF, port skew 25.9 ps, static drop
1.103% and 339.03 mW; the target check passes its trees with the same
offsets as above (record signoff-release-2.3).
