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
partition ``anther_partition``. Ports, registers and behaviour are given in
the Anther-MMU Interface, and sizes, latencies and budgets in the
Anther-MMU Specification. Figures marked *planned* are estimates made
before the first synthesis.

1. Clocks
=========

The block takes two functional clocks, which the chip derives from one
source. ``axi_clk`` is divided synchronously from ``clk`` outside the
block, and its rising edges must be aligned with every other rising edge
of ``clk`` at the block's pins. The block has no clock divider, no
synchronizer and no asynchronous crossing, and every path between the two
domains is timed.

The clocks are listed in the following table.

=========  =========  ==========  ===========  ======================================
Pin        Edge       func        shift        Requirement at the pin
=========  =========  ==========  ===========  ======================================
clk        south      1.0 ns      10 ns        core clock
axi_clk    south      2.0 ns      10 ns        rises with every other rising edge
                                               of ``clk``
=========  =========  ==========  ===========  ======================================

The block's timing takes both pins as ideal sources with a common origin,
and the uncertainty of 30 ps for setup and 8 ps for hold covers jitter
only. Any skew between the two pins adds directly to the crossing paths
(from the AXI4-Lite slave to the register bus and back). The skew that
the chip may leave between the pins is the least hold slack of those
paths. On the top of run signoff-clean, timed at the top with the
partition views and the flow's extraction, the least hold slack from
``axi_clk`` to ``clk`` is +37.3 ps at FF (``u_reg_bridge/cfg_req_wdata``)
and +90.4 ps at SS, and from ``clk`` to ``axi_clk`` +46.2 ps at FF
(``u_axi_slave/s_axi_rdata``) and +107.1 ps at SS. The chip may therefore
let ``axi_clk`` arrive at most 37 ps after ``clk``, and ``clk`` at most
46 ps after ``axi_clk``. Flat timing of these paths was not read
separately. In shift mode both pins carry the scan shift clock at 100 MHz.

Both clock pins sit at the south end of the spine, where the block's own
trunks start.

2. Resets
=========

The block takes one reset for each clock. Both are synchronous and
active low, and each is registered at entry on its own clock, so the chip
drives them from its own reset synchronizers with the input budget of 500
ps.

The resets are listed in the following table.

=============  ========  =====================================================
Pin            Clock     Effect
=============  ========  =====================================================
rst_n          clk       core: counters, thresholds, pool sizes, enable bits
axi_rst_n      axi_clk   register slave only, traffic continues
=============  ========  =====================================================

A reset is taken when it is low at one edge of its clock, and it may be
held low for longer. Either reset may be asserted alone at any time. The
effects of each, on the ports and on accesses in flight, are given in the
Anther-MMU Interface, section 3.3. After ``rst_n`` returns high, each lane
clears its records in 128 cycles before its release port opens.

3. Physical integration
=======================

3.1 Outline and pins
--------------------

The planned outline is 212 x 344 um, set from the first synthesis. The
block's pins are on its north and south edges on M5, and its east and
west edges have no pins.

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
for power only. No signal layer is free for the chip over the block, so
chip-level buses route around it.

Inside the block every third M6 track over each partition is withheld
from the partition and used by the block's own top level. These tracks
carry the east-west legs of the buses that cross a near partition to
reach the far one. They are part of the block's routing and are not
offered to the chip.

3.3 Power
---------

The block's M8 and M9 mesh is fed at the chip's bump sites over the
block. The static IR drop of each rail is budgeted at 3% of the supply,
1.0% inside a partition and 2.0% in the block's top level from the bump
sites down. The chip's own drop ahead of the bumps is outside that
budget. The SRAM powers of 3 mW for each ``fakeram_256x128`` and 1.5 mW
for each ``fakeregfile_128x64`` are estimates, 72 mW for the block's 40
SRAMs.

3.4 Partitions and mirroring
----------------------------

The four partitions are instances of one master and share one outline,
one pin placement and one macro placement. The master has its pins on
its west edge, and each instance is oriented so that its pins face the
spine.

The instances are listed in the following table.

===========  =========  ================  ===============================
Instance     Number     Orientation       Lanes of the block
===========  =========  ================  ===============================
u_part_nw    0          MY                0, 1 (pipe ports 0 to 7)
u_part_ne    1          R0                2, 3 (pipe ports 8 to 15)
u_part_sw    2          MY                4, 5 (pipe ports 16 to 23)
u_part_se    3          R0                6, 7 (pipe ports 24 to 31)
===========  =========  ================  ===============================

MY mirrors x only, so every horizontal track, pin and withheld band keeps
its height in all four instances, and the partition origins lie on
multiples of 0.192 um in y. The late change to the partition is made as
an ECO on the frozen partition, and outline, pins and macro placement
stay identical in all four instances after it.

4. Queue manager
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

5. Software
===========

5.1 Start and core reset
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

5.2 Pool sizes and headroom
---------------------------

The shared free space lags the pool counters by six cycles, so all eight
lanes can admit against one stale value and a pool total can exceed its
size by up to 12,240 cells. Admissions under a minimum guarantee and into
lossless headroom do not depend on the free space at all. The buffer
space behind pool p must therefore hold at least::

    POOL_SIZE(p) + 12,240 + minimum guarantees + headroom

where the last two terms are summed over every group of every port that
can charge pool p. A lossless pool g is charged by group g and, through a
bounce, by group g-1. The lossy pool is charged by the lossy groups.

A lossless group's headroom term is twice its ``HEADROOM`` in the worst
case. Its ceiling is latched at its count plus ``HEADROOM`` when PFC
rises, and when the limit falls quickly that count can itself lie up to
``HEADROOM`` above the new XOFF.

Lowering a pool size below its use closes the dynamic limits of its
groups and never wraps the free space. ``OVERCOMMIT`` flags every pool
whose total has exceeded its size.

5.3 Rule tables
---------------

Rule-table words are written whole, 128 bits through the four
``RULE_DATA`` registers, because the rule SRAM has no write mask. Each
command takes the lane's SRAM port for one cycle and costs the lane one
transfer slot, so table updates during traffic lower the lane's rate by
one descriptor per command.

5.4 Monitoring
--------------

``ERROR`` holds the saturation bits of the counters, ``REL_EMPTY`` the
releases that found an empty entry and ``DROP_COUNT`` the drops of each
lane. Apart from the releases of old handles after a core reset, a
non-zero ``ERROR`` or ``REL_EMPTY`` points to a fault of the queue manager
or of the programmed sizes.

6. Hand-off views
=================

The block and the partition are handed over before and after the ECO,
each with the views listed in the following table. The Makefile builds
them from a clean checkout.

=============  ===========================  =====================================
View           Levels                       Notes
=============  ===========================  =====================================
GDS            partition, block             SRAMs as abstract placeholders
LEF abstract   partition, block             pins, blockages, supply pins
Liberty        partition, block             SS and FF, one corner per session
netlist        partition, block             Verilog, with scan stitched
SPEF           partition, block             extracted parasitics
SDC            partition, block             modes ``func`` and ``shift``
budgets        each partition               port budgets derived from the top
flat timing    block with its partitions    SS and FF, extracted parasitics
=============  ===========================  =====================================

The SRAM macros have abstract views only, so their power and timing are
estimates, and the GDS holds them as empty cells. Liberty views are
written from an SDC without a driving cell on the clock port, so no arc
counts the driver of the clock pin. The timing model that OpenROAD writes
has no transition limit, so each partition view takes the kit's default
of 320 ps for its corner (``default_max_transition``, the limit of the
cells behind the partition's pins); the top's repair and sign-off then
hold the slew at every partition pin to it.

The block's functional SDC leaves the setup of paths from ``scan_in``
untimed, since ``scan_en`` is 0 in that mode and no scan input reaches a
register, while the kit's scan flops carry an SI check with no condition
on SE (Anther-MMU Specification, section 4.4). Chip-level timing of the
functional mode should carry the same exception; the shift mode times
these paths.

6.1 Hand-off view files
-----------------------

``make handoff`` builds both levels to their final databases and writes
the views of each level into ``build/handoff/STAGE/DESIGN``, where the
design is ``anther_partition`` or ``anther_mmu``. The stage ``frozen`` is
read from the final database, GDS and netlist of the frozen partition and
of the block built on it, and the block's timing views take the partition
views that the top was built with. A stage ``eco`` is written by the same
rules from the databases after the late change, once the block has been
rebuilt on the ECO'd partition; it has no rule yet.

The files of one design, and the manifest of the stage, are listed in the
following table.

=====================  ==========  ==============================================
File                   Corner      How it is made
                       or mode
=====================  ==========  ==============================================
DESIGN.gds             all         final GDS of the level; the block's contains
                                   the partition GDS merged, SRAMs as empty cells
DESIGN.lef             all         partition: the abstract that the top reads,
                                   with the withheld M6 bands open; block:
                                   ``write_abstract_lef`` with every occupied
                                   layer obstructed
DESIGN_CORNER.lib      SS, TT, FF  ``write_timing_model`` in a session of its
                                   own for each corner, with the extraction read
                                   back as SPEF and ``set_driving_cell`` ignored
DESIGN.v               all         final netlist; the block's without
                                   physical-only cells
DESIGN_CORNER.spef     SS, TT, FF  ``extract_parasitics`` of the final database
                                   with the platform's ``rcx_patterns.rules``;
                                   one extraction, copied to every corner
DESIGN_MODE.sdc        func,       ``write_sdc`` after the mode's SDC is read
                       shift       with clocks propagated
manifest.rst           all         generated list of the stage's files, one
                                   for each stage folder
=====================  ==========  ==============================================

Each Liberty view is named ``DESIGN_CORNER`` and holds the one cell
``DESIGN``, with the kit's nominal conditions of its corner (SS 0.63 V and
100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C), and the block's views carry
the same transition limit as the partition's.

ASAP7 has one extraction rule set, with one density model and no corner
scaling, so the three SPEF files of a level are copies of one extraction
and are identical. The SDC files stand alone. They contain no variable and
no sourced file, and every port delay names as its reference pin the
register whose clock arrival is nearest the mean at SS, TT and FF on the
extracted parasitics. The SRAM derates stay in the partition's files.
Because ``write_sdc`` drops comments, the written reason above each timing
exception of the mode's SDC is copied into the header of the written file,
and a timing exception without one stops the target.

The manifest lists every file with its size, corner or mode and origin,
the rule set and scaling of each SPEF, and the inputs of the stage. The
target ends with a check that every file of the table exists and is not
empty, that each Liberty view names its library, cell and corner
conditions, and that each SDC is resolved, and it fails otherwise.
