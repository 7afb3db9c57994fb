.. ==========================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ==========================================================================

============================
Anther-MMU Design Review
============================

The plan of Anther-MMU was worked through with concrete cases before any
design work: area and pin counts against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans, and the
block's own hazards. Every fault below was shown by a failing case, and
the plan was fixed. Each row names the test or run that covers it, and its status gives
whether that test has run and what it gave.

1. Plan
=======

The faults found in the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - A pool of 10,000 cells has 1,000 free, and all eight lanes send
       255-cell packets on one tag in every cycle. Six decisions see the
       same stale 1,000 cells and admit 48 packets (12,240 cells). Size
       minus total then wraps to about one million in 20 bits and opens
       every dynamic limit. Lowering a pool size below its use wraps the
       same way.
     - high
     - Free space clamped at 0. Every counter saturates at 0 and at full
       scale and sets an error bit. The overshoot bound of 8 x 6 x 255 =
       12,240 cells is stated (Anther-MMU Specification, section 3.6).
     - ``+test=overshoot``: eight lanes on one pool near its size, and a
       pool size lowered below its use
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 2
     - A group has minimum 100, XOFF 2,000, headroom 800 and alpha 1/2,
       and its pool has 1,000 free. The shared limit is 500 while the
       group holds 600, so its lossless packets are dropped below XOFF
       and PFC never asserts. Admitting up to XOFF plus headroom instead
       lets 32 groups overdraw the pool.
     - high
     - XOFF is the group's dynamic limit, XON a programmed offset below
       it, and a lossless packet above XOFF is admitted into headroom
       only.
     - ``+test=pfc``: a pool filled from other ports, PFC asserted before
       any lossless drop
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 3
     - With L = 4 and the bounce flag set for every tag, lossy tag 6
       arrives. Saturation gives tag 3 (or tag 7 wraps to 0), so a lossy
       packet takes a lossless pool and priority.
     - medium
     - Only a lossless tag is rewritten. A lossy tag keeps its tag and the
       lossy pool and takes the entry's priority.
     - ``+test=boundary``: bounce flag on tags 4 to 7
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 4
     - ``fakeram_256x128`` has no write mask. Writing one 8-bit entry
       stores all 128 bits and clears the other 15 entries of the word,
       and a read-modify-write needs two port cycles while ready drops
       for one.
     - medium
     - Whole 128-bit words through four 32-bit staging registers, one
       port cycle, ready low for one cycle.
     - ``+test=rule_access``: words written and read during full
       traffic, every lookup checked
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 5
     - A handle admitted with length 200 is released twice. The entry is
       not cleared, since the admission owns the only write port, so both
       counters lose 200 cells of live packets.
     - high
     - None in hardware. Detection needs a valid flop for each handle
       (4,096 in a partition, about a sixth of its size) against a fault
       of the queue manager. The specification requires every handle to
       be released exactly once, and states that a repeated release is
       not detected while an empty entry and a counter underflow are
       detected and counted.
     - ``+test=release``: release of an empty entry, underflow
       saturation. ``+test=core_reset``: release of a handle from before
       the reset
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 6
     - Traffic runs with groups above XOFF and the AXI4-Lite bus active,
       and ``rst_n`` pulses. Thresholds return to their reset values,
       every PFC bit drops, and 128 cycles later ingress reopens against
       the reset thresholds, long before software restores them.
     - high
     - An enable bit for each partition resets to 0. Until software sets
       it, ingress ready stays low and PFC is asserted on every lossless
       priority.
     - ``+test=core_reset``: core reset alone in mid-traffic, with an
       access in the first cycle after it
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 7
     - A rule read is issued on the register bus and ``rst_n`` falls. The
       partition drops the request, ``s_axi_rvalid`` never rises and the
       management processor hangs.
     - high
     - An access already issued when the registered core reset asserts
       completes at once with SLVERR, and a response without the tag of
       the access being waited on is discarded.
     - ``+test=core_reset``: ``rst_n`` asserted during an outstanding
       read and an outstanding write
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 8
     - Every macro pin is on the macro's west edge, so macros stack only
       north to south. The ten macros need 436.8 um, two columns of a 160
       um outline hold 320 um, and a rule SRAM (84 um) is taller than its
       lane's half.
     - high
     - Three macro columns, each with a channel of at least 10 um, about
       72 um of the width. The outline is derived from the first
       synthesis with the channels counted (Anther-MMU Specification,
       sections 5.2 and 5.3).
     - floorplan check in CI (``scripts/check_floorplan.tcl``)
     - passes on the placed partition (place-partition-l2)
   * - 9
     - The counter loop as first drawn puts a five-operand forward, an
       18-bit carry, a compare carry, the decision, the update adder and
       saturation in series, about 1.5 ns in LVT at SS against about 815
       ps available.
     - high
     - Margins and the updates for each pair of admit bits are
       precomputed in the stage before. The loop compares a small forward
       delta with the margins and selects.
     - placed timing at SS, within 5% of the period, then sign-off timing
     - sign-off setup +14.8 ps at SS with extracted parasitics (partition-ties)
   * - 10
     - A tuned ASAP7 tree of the partition's size has about 250 to 300 ps
       of insertion at SS. Top registers balanced to a budget of 200 ps
       launch 50 to 100 ps early into nearby partition inputs and miss
       hold by up to about 25 ps at FF.
     - medium
     - Budget of 300 ps. The top is balanced at each corner to the routed
       partition's timing views, written one corner per session.
     - flat timing across both levels at SS and FF
     - fails first, passes at the boundary after a fix: the first views
       carried no wire delay and read 60 to 100 ps short of the
       partition's insertion, and flat timing read hold -69.5 ps at FF
       into partition inputs; on views timed from the extraction no
       flat hold path into a partition misses at SS or FF (runs
       route-top-views, route-top-eco-rounds and route-top-eco-full)
   * - 11
     - ``axi_clk`` drives a few hundred flops, about 100 ps of insertion,
       while the top's ``clk`` registers sit near 300 ps. Aligned-edge
       paths from the AXI4-Lite slave to the register bus miss hold by
       about 120 ps at SS.
     - medium
     - The ``axi_clk`` tree gets the same insertion target as the top's
       ``clk`` registers, and the skew between the trees is reported at
       SS and FF.
     - flat timing across both levels at SS and FF, in both modes
     - fails before the ECO: the tree builder balanced the trees on
       placement estimates (``axi_clk`` registers 430.9 and 252.7 ps,
       ``clk`` registers 406.7 and 258.4 ps at SS and FF), but on the
       routed top the own target check reads ``axi_clk`` 24 ps (SS) and
       66 ps (FF) earlier than its target, and 13 paths from the slave
       to the bridge miss hold by up to 7.3 ps at FF in flat timing and
       in sign-off (run route-top-eco-rounds); after the first ECO
       round one path misses by 3.5 ps at FF in sign-off and flat
       timing, and the target check still reads ``axi_clk`` 66 ps early
       at FF, since the clocks were balanced on placement estimates
       that read the ``clk`` side 42 to 58 ps short (run
       route-top-eco-full); with the trees balanced on placement
       estimates plus each clock's offset on a global route, the
       routed top before its ECO reads ``axi_clk`` 20 ps late at SS and
       42 ps early at FF against its target, ``clk`` +29 and +7 ps, and
       33 paths from the slave to the bridge miss hold by up to 18.5 ps
       at FF in sign-off (run route-top-channel); with their hold
       repaired at global route against 36 ps of uncertainty between
       the clocks, sign-off passes hold (+4.6 ps at FF), the least
       slack from ``axi_clk`` to ``clk`` is +12.7 ps at FF at the top,
       and the target check reads ``clk`` 54 ps and ``axi_clk`` 46 ps
       late at SS, both within 30 ps at FF (run route-top-long); with
       the ``axi_clk`` chain sized against the ``clk`` registers, the
       target check read ``axi_clk`` 48 ps (1000 MHz) and 37 ps
       (1100 MHz) early at FF (run signoff-release-2.1); with both
       chains sized against the target on the target check's measure
       it reads +11 and -23 ps at the 1000 MHz tree stage and +25 and
       -16 ps on the signed-off 1100 MHz block, whose flat timing
       passes (run signoff-release-2.2), and +11 and -23 ps on the
       signed-off 1000 MHz block of release 2.3, whose flat timing
       passes with hold +5.0 ps at FF (run signoff-release-2.3)

2. Admission and record rules
=============================

The admission and record rules were worked through again with cases once
the plan was fixed. The faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 12
     - A lossless group has minimum 0, alpha 1/4 and headroom 400, and
       its pool has 4,000 free, so XOFF is 1,000 and the ceiling 1,400.
       The group passes 1,000 and asserts PFC. Before the pause acts,
       other ports take 2,000 cells, XOFF falls to 500 and the ceiling to
       900, and packets in flight are dropped with almost none of the
       headroom used.
     - high
     - When the PFC state rises, the count plus the headroom is latched
       as the group's ceiling. While PFC is set, a lossless packet is
       admitted up to that ceiling whatever the free space does
       (Anther-MMU Interface, sections 5.3 and 5.4).
     - ``+test=pfc``
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 13
     - Pools 0 and 1 hold 20,000 cells each, alpha is 1/2, and four ports
       send tag 0 that all bounce into pool 1. A limit from pool 0 stays
       at 10,000, so 40,000 cells enter pool 1 with no PFC and no drop.
       A limit from the rewritten tag's pool gives one group two XOFF
       levels.
     - high
     - One limit for each lossless group, from the smaller free space of
       the pools that its tag can charge (its own and the next,
       saturating), used for admission and PFC alike (Anther-MMU
       Interface, section 5.2).
     - ``+test=pfc``
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 14
     - A handle is admitted and released, and is then reused by a
       descriptor that is dropped. The drop writes no entry, so the
       release of the dropped handle reads the older entry and subtracts
       its charges a second time.
     - high
     - Every dropped descriptor writes its entry with length 0 in its
       otherwise unused write slot, and the release of a dropped handle
       changes no counter (Anther-MMU Interface, section 6).
     - ``+test=release``
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 15
     - A core reset alone clears the counters while the queue manager
       still holds the old packets in the buffer. Once enabled, the block
       admits a full pool on top of them.
     - high
     - None in hardware, because the block cannot know the buffer's
       occupancy. Software sets the enable bits only after the queue
       manager has returned or discarded every handle from before the
       reset (Anther-MMU Interface, section 3.3).
     - ``+test=core_reset``: core reset with a loaded buffer model
     - passes at both levels (bench, runs bench-core-reset and mutants-second)
   * - 16
     - A group has minimum 32, alpha 1/8 and XON offset 96, and the free
       space is held at 256. XOFF is 64 and XON -32, so the count never
       reaches XON and the empty group stays paused.
     - medium
     - XON is the larger of the minimum and XOFF minus the offset, with a
       signed subtraction, and PFC clears when the count is at or below
       XON (Anther-MMU Interface, sections 5.2 and 5.4).
     - ``+test=pfc``
     - passes at both levels (bench, runs bench-core-reset and mutants-second)

3. Partition outline at aspect 1.6
==================================

The partition outline was redesigned for an aspect of about 1.6 by
dropping the corridor under the lane 0 rule SRAM (Anther-MMU
Specification, sections 5.2 to 5.6). The changed sections were worked
through with cases against the requirements and the ASAP7 technology
and macro abstracts. The faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 17
     - The west column (four record SRAMs, two 4 um passages and a
       10 um corridor) is 152.4 um. With 2 um halos at both core edges
       it needs 156.4 um, and the core is 156.06 um, although the text
       claimed 0.3 um to spare. The floorplan stage had also lost its
       check that a column fits the core.
     - medium
     - Macros may touch the core's edge (the east column does), and the
       halo only keeps cells off macros, so the bound is 152.4 um. The
       text now says so, and the floorplan stage stops when a column
       cannot fit the core.
     - floorplan stage and its report
     - passes: the west column ends 1.83 um inside each core edge (run
       partition-aspect)
   * - 18
     - The text gave about 6.5 um of rows round the column ends. With a
       core of 156.06 um and a column of 151.2 um the gap is 4.86 um, of
       which 2.86 um lies outside the halo.
     - low
     - Figure corrected in section 5.3.
     - floorplan report
     - corrected
   * - 19
     - Wiring to columns 2 and 3 must cross the columns to their west.
       Columns 2 and 3 carry 687 signal pins each. M4 crosses column 1
       only through its corridor and passages (about 375 tracks), so
       about 900 nets cross on M6, of which a third is withheld and the
       strap periods take more. No M6 budget was written.
     - high
     - Judged at global route, as the plan requires: the partition's
       router sees M6 outside the withheld bands and routes the block
       with no overflow at 15.6% M6 use and 44.4% M3 use.
     - global and detailed route of the partition
     - passes: 0 overflow, 0 router violations, SIGNOFF PASS (run
       partition-aspect)
   * - 20
     - The shared pin group holds 211 pins over 40 um at L = 2, with
       105 on M6 against 111 M6 slots (95%). At L = 4 (144 M6 pins) and
       L = 6 (182) the group overflows its M6 slots.
     - medium
     - None for the released size (L = 2), which fits. Before L = 4 or
       6 is built the shared group must spread over at least 66 um or
       move more pins to M4 (section 5.4).
     - floorplan stage, which stops when a pin finds no free track
     - open for L = 4 and 6, not built
   * - 21
     - The outline is sized from the synthesized area at L = 2. At the
       planned 3,400 um\ :sup:`2` of cells (L = 4) the same rule gives
       a die of about 16,500 um\ :sup:`2`, over the goal of 16,100, and
       a block over 75,000 um\ :sup:`2`.
     - medium
     - None for the released size. The die-area goals hold at
       ``LOSSLESS_TAGS`` = 2, the released value; a larger size needs
       the goals derived again.
     - sign-off's die-area goal
     - passes at L = 2: 15,857 um\ :sup:`2` (run partition-aspect)
   * - 22
     - The logic west of the columns is 26.3 um wide, 4,099 um\
       :sup:`2`, which the cells would fill to 73% if they stayed there.
     - low
     - The placer also uses the three 10 um channels. Placement reaches
       54.0% over the core with no overflow and +58.3 ps at SS.
     - placement report
     - passes (run partition-aspect)
   * - 23
     - Stale figures from the 1.84 outline: M7 tracks over a partition
       (1,562 for 1,566), withheld M6 tracks (833 for 824), M5 slots per
       block edge (2,208 for 2,212), the top's free area (8,900 for
       10,045 um\ :sup:`2`) and the strip fill.
     - low
     - Corrected in sections 5.3 to 5.6.
     - specification
     - corrected
   * - 24
     - The top's global route runs on an abstract without the withheld
       M6 strips and detailed routing on the real one, so global-route
       congestion over the partitions is not the one the router meets.
       The spine's vertical capacity for the partition pins that land
       on it is not derived either.
     - medium
     - None in this outline. The routed top is judged at detailed route
       and sign-off, where routing has been clean (record
       route-top-model gives the cause).
     - detailed route and sign-off of the top
     - open: no spine track budget is written

A later change to the architecture, such as the spine repeater register
held in reserve (Anther-MMU Specification, section 2.2), is worked
through the same way before it is made.

4. Late change: demotion at the last lossless tag
=================================================

The late change (Anther-MMU Specification, section 8, and Anther-MMU
Interface, section 7) was worked through at L = 2 from the requirements
and those sections alone, with concrete counts, limits and free space.
The charge and release of a demoted packet as specified, a full last
lossless pool, the overshoot bound of the lossy pool, the spare cell
arithmetic, a rule entry changed mid-traffic, a bounce at tag 0 and a
lossy packet held. The faults are listed in the following table, each
with the test or run that covers it. Row 28 leaves one case open: while
PFC of group L-1 is set, released cells of pool L-1 can be replaced by
demoted cells in a full lossy pool up to the group's ceiling.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 25
     - A demoted packet (group 1, length 64) moves the pool select from
       pool 1 (01) to pool 2 (10), two bits. The netlist mapping sets the
       pool 2 bit with one OR gate and never clears the pool 1 bit, and
       leaves the record's pool field untouched, so pool 1 and pool 2
       are both charged, the record names pool 1, and every demoted
       packet leaves its length in pool 2 for good.
     - high
     - The pool select was traced in the routed netlist to the registers
       ``charge_pool[0..2]`` of each lane. The selects of pools L-1 and L
       are intercepted at their D pins, and pool 0 is unchanged. The
       record's pool field follows the intercepted tag bits through
       ``s6_desc``. Cells and nets were recounted (Anther-MMU
       Specification, sections 8.5 and 8.6).
     - bench tests ``demotion`` and ``demotion_traffic`` in gate
       simulation of the ECO'd netlist, run from ``build/eco_tree`` by
       ``make eco-partition-signoff``
     - both pass from four starts, and fail on the frozen netlist (run
       late-change-eco)
   * - 26
     - The equivalence proof covers a pool-select register that the
       netlist does not have, and not the gates placed after the
       registers or the polarity of each QN-only scan flop's D net.
     - medium
     - The routed ECO'd netlist is proven against the patched RTL before
       the ECO is accepted.
     - sign-off checks equiv (against the patched RTL synthesized with
       the frozen flow's settings) and rtl (against the patched RTL) of
       the ECO'd partition
     - passes with ``scan_en`` held at 0 and ``scan_out`` not compared,
       equiv 6 of 6 and rtl 6 of 6 items (run late-change-eco)
   * - 27
     - The lossy pool is empty (F_2 = 0) and pool 1 has 100,000 free
       cells. Demoted packets of group 1 are admitted up to 384 cells
       and then dropped, while group 1's XOFF, taken from pool 1 alone,
       never rises. A lossless sender loses packets without a pause.
     - high
     - Decided: a demoted packet has left the lossless class, so it is
       admitted against the lossy pool as lossy traffic is and, once the
       minimum guarantee and headroom of group L-1 are used, dropped
       without a pause while the lossy pool is full. XOFF, XON and LIMIT
       of group L-1 stay computed from pool L-1 alone, so lossy traffic
       never pauses priority L-1. Only a packet that bounces on tag L-1
       is demoted, and its loss rate is not bounded (Anther-MMU
       Specification, section 8.2, and Anther-MMU Interface, sections
       7.4 and 7.5).
     - bench test ``demotion``, second phase: the eleventh demoted
       packet and a 1-cell one are dropped, DROP_COUNT rises by 2, and
       ``pfc_xoff`` and PFC_STATE of priority L-1 stay low
     - decided, passes (run late-change-bench)
   * - 28
     - Continuing row 27, other ports fill pool 1 until the pause rises,
       and four more demoted packets are admitted with F_2 = 0. Group 1
       then holds 640 cells in pool 2 over its bound, against a stated
       margin of 400.
     - medium
     - The rules give a margin of MIN + 2 x HEADROOM of group L-1 per
       port (656 in this case). The PFC lag adds nothing, because the
       unpaused check and the ceiling both limit the count (Anther-MMU
       Specification, sections 3.6 and 8.2). A paused group that holds
       cells in pool L-1 can replace them with demoted cells in pool L
       up to its ceiling, so its margin is the ceiling. The RTL follows
       the rules and is unchanged.
     - bench test ``demotion``, third phase: this case (640 cells), then
       the replacement case (1,000 cells)
     - corrected, passes (run late-change-bench); the replacement case
       is open for an architecture decision
   * - 29
     - The change's tables assume L = 2, while the interface's
       introduction and the specification's section 3.1 still give the
       counts of L = 4. At L = 4 a demotion changes three tag bits, and
       the decode and its proof no longer hold.
     - medium
     - The interface's introduction and the specification's section 3.1
       now give the built value L = 2 (G = 3) and its counts, which
       match section 8.
     - specification
     - corrected
   * - 30
     - The pool select's gate touches at least four nets a lane, which
       takes the rerouted nets to 180 against the bound of 176.
     - low
     - The bounds were recounted after the fix of row 25, to 49 cells
       added, none removed or moved, and 230 nets rerouted (Anther-MMU
       Specification, section 8.6).
     - goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``nets_rerouted`` of the ECO's sign-off
     - passes at 49, 0, 0 and 214 (run late-change-eco)
   * - 31
     - The change is said to replace a row of the tag table for tag L-1
       with a bounce, but the frozen table has only a row for t < L with
       a bounce.
     - low
     - Narrow that row to t < L-1 and add a row for t = L-1.
     - interface document
     - corrected

   * - 32
     - In the metal-only form of the late change, one spare BUFx2 of lane
       1 drives 24 select pins and an inverter over 43.5 um, with the
       farthest pin 19.3 um away. In the all-layer form a BUFx2 with about
       11 such loads failed the slew limit on 30 pins, and the plan gave
       setup only.
     - medium
     - The load, transition and setup of every select and demote net
       were measured after routing and added to the specification. The
       worst transition is 180.6 ps against 320 ps, and the farthest pin
       is named (Anther-MMU Specification, section 8.7.2).
     - ``make eco-metal-timing``, and the electrical check of the
       metal-only partition's sign-off
     - corrected, passes (run late-change-metal)
   * - 33
     - The metal-only decode adds pins to the QN net of tag bit 0 and to
       a buffer of the lossless decode, which feed the group counters'
       path to ``charge_count`` with 43 ps of setup at SS. A first build
       that took the decode's inverter as an input lost 32 ps there, and
       the plan gave no figure for the final build.
     - medium
     - The decode reads lossless from the buffer that loses the most pins
       to the select, 7 um from the decode cluster. The pins, load and
       worst setup of each net of that path were measured frozen and
       after the ECO. ``charge_count`` moves from +43.1 to +56.8 ps in
       lane 0 and stays at +55.8 ps in lane 1 (Anther-MMU Specification,
       section 8.7.2).
     - ``make eco-metal-timing``
     - corrected, passes (run late-change-metal)
   * - 34
     - The metal-only plan's hold argument covered only the intercepted
       registers. New paths from the QN of tag bit 0 and BOUNCE reach
       every ``s5_free_scaled`` register through the select root, and
       the frozen loads of the lossless tree see earlier arrivals as it
       sheds pins.
     - low
     - The worst hold at FF of ``charge_count``, ``s5_free_scaled``, the
       intercepted registers and every net that the plan touches was
       measured frozen and after the ECO. None fell, and the least is
       +35.8 ps (Anther-MMU Specification, section 8.7.2).
     - ``make eco-metal-timing``, and the slack check of the metal-only
       partition's sign-off
     - corrected, passes (run late-change-metal)

5. Speed grade 1100 MHz
=======================

The speed grade (Anther-MMU Specification, section 9) was worked through
from the requirements and that section alone, with the section's own
figures: the counter loop with its forward at SS, an SRAM read into the
group limits, the far pair's channel path at the top, hold at FF with
more SLVT, the static drop at the higher power and scan shift with the
changed clock tree. The channel path (+165.0 ps into a partition), hold
at FF (+6.0, +8.6 and +5.4 ps, SLVT 10.5% and 12.9%), the static drop
(1.51% against 3.0%), the gap table's sums, the scaled budgets and the
placed timing within 5% of the period held. The faults are listed in the
following table, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 35
     - The section gave flat timing only for the channel and for hold.
       Its gap run read the block ports 18.7 ps worse flat than on the
       top alone, so a top port at +20.0 ps could read about +1 ps flat,
       and no figure showed it.
     - high
     - Flat setup, hold and shift figures of the own flat check are
       given. That check counts port budgets from the top's own
       registers, as sign-off does, and reads +9.3 ps of setup at SS.
       The gap run's flat columns are marked as counted from every
       register of both levels (section 9.2 and 9.3).
     - ``make grade-flat-timing``, which fails on any negative slack
     - corrected, passes (run top-1100)
   * - 36
     - The counter loop's figure (+29.1 ps) was a path into
       ``charge_count``, one stage before the loop. The loop's own paths
       into ``pg_count`` and the pool counters, and the group counter
       into the PFC state (+10.9 ps), were not named as such.
     - high
     - The margins of section 9.6 give the forward into the group
       counters (+36.8 ps), into the pool counters (+34.2 ps), the stage
       before (+29.1 ps) and the group counter into the PFC state
       (+10.9 ps), which counts with the group limits.
     - ``make grade-classes``, and the slack check of the partition's
       sign-off
     - corrected, passes (run partition-1100)
   * - 37
     - The record SRAM read fell from +195.5 to +109.2 ps with the same
       netlist and macro placement, without a cause. No figure covered
       the rule SRAM's read, and the SRAM views' derates and minimum
       period at 0.909 ns were not stated.
     - medium
     - The rule SRAM's read margins are given (+229.5 and +267.4 ps),
       with the registers that the reads end at, the 10% derates of the
       typical-only views, and the sign-off's pulse-width and period
       checks. The record read's loss is listed as not traced.
     - the slack check of the partition's sign-off
     - partly corrected; the cause of the 86 ps is not traced
   * - 38
     - The three clock buffers a level up that the third round makes R
       delay every register behind them, and the section did not say
       which registers those are, whether a partition clock pin is among
       them, or at which corners and modes hold was judged.
     - medium
     - The register counts (9, 126, 119 and 117 of 1,901, no partition
       clock pin), the hold judgement at SS and FF in both modes, the
       target check on the final database (2 ps at SS, 10 ps at FF) and
       the least port slack (+20.0 ps) are given.
     - the third round's log, ``make grade-checks`` (targets), and the
       clock and slack checks of the top's sign-off
     - corrected, passes (run top-1100)
   * - 39
     - Scan shift was given as 64 bits a chain, with no chain lengths,
       so it did not show that whole chains shift, nor which netlist
       was simulated.
     - medium
     - The chain lengths, the cycle count (longest chain plus 64), the
       stitched databases and the reason that the flavour swaps leave
       them standing are given.
     - ``make grade-checks`` (scan shift); the same script fails on a
       cut chain in ``make check-selftest``
     - corrected, passes (own check on the grade's databases)
   * - 40
     - The static drop was given per level, not per rail, without the
       1000 MHz figures, the top's treatment of the partitions' current
       or a mark that it rests on estimates.
     - low
     - A table per rail at both clocks, with the partitions' current fed
       at their supply pins and every figure marked as an estimate.
     - the ir check of both sign-offs
     - corrected, passes
   * - 41
     - The budget text said that the partition keeps the rest less
       uncertainty, while its table gave 364 = 909 - 545 ps.
     - low
     - The text says that the partition keeps the rest of the period
       and that its own paths also lose the 30 ps of uncertainty.
     - the partition's constraints and its sign-off's sdc check
     - corrected
   * - 42
     - Restructuring was dismissed because synthesis did not change with
       the target, the partition's leakage stayed equal with fewer SLVT
       cells without a reason, and the statistics path's figures did not
       add up to its slack.
     - low
     - Restructuring other than synthesis is stated as not tried. The
       leakage is explained by 455 more cells and 2% more area, and the
       path is given by its arrival and required times.
     - none; text
     - corrected
   * - 43
     - The resizer's segmentation faults on the routed top had no run,
       and the grade's port budgets and SRAM powers could read as the
       section's own assumptions.
     - low
     - The faults are in run top-1100. The budgets and SRAM powers are
       the grade's limits, and the SRAM powers are marked as estimates.
     - none; text
     - corrected
