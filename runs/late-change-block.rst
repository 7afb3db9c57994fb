.. ==========================================================================
.. late-change-block.rst
.. Block top on the ECO'd partition's views
.. ==========================================================================

late-change-block
=================

1. Build
--------

The late change was made as an ECO on the frozen partition (record
late-change-eco). That ECO keeps the partition's outline, pins and pin
order, so the block top's own database stays as it is and only the
partition's views and GDS change. The ECO'd block is therefore the frozen
top's last ECO database (``build/anther_mmu/5_4_eco.odb``, from the second
round with the hold buffers of record route-top-hold) passed through the
frozen final stage (``flow/top/top_final.tcl``) with the ECO'd partition's
Liberty, LEF and GDS. ``make eco-block`` (``eco/block_eco.mk``) writes it
into ``build/eco_mmu`` on six threads. The stage took 61 s and printed::

    corner     setup_ps setup_tns_ps      hold_ps  hold_tns_ps
    ss            8.1          0.0         17.1          0.0
    ff          125.4          0.0         11.9          0.0
    router markers                      0

The frozen block's final stage printed the same lines. The final stage writes the database exactly as it reads it, so the final
database, DEF and netlist are byte for byte those of the frozen block.
The 20 worst setup and hold paths and the slew report are identical. The
GDS differs, since it holds the ECO'd partition, and the SPEF differs only
in its date. The ECO'd partition's LEF is identical to the frozen one.

The block is judged on the patched RTL, because its GDS holds the ECO'd
partition. Its design file is the patched copy's (``build/eco_tree``),
with its paths under ``build/eco_tree``, which ``eco/block_eco.mk``
writes to ``build/eco_mmu/anther_mmu_eco.json``. The bench test
``demotion`` reads its case table from the working folder, and only the
patched copy holds that file. As for the ECO'd partition, that test is
left out of the run from the project's root, and ``make
eco-block-signoff`` runs bench and gate simulation a second time from
``build/eco_tree`` with all twelve tests.

2. Sign-off
-----------

``signoff run signoff/anther_mmu_eco.toml -j 6 --out
build/signoff/anther_mmu_eco`` includes the block's locked limits and
repeats the frozen block's modes, macros, structure, scan and crossing
tables. It points the partition's views and GDS at ``build/eco_partition``
and the check ``levels`` at the ECO'd partition's whole run
(``build/signoff/eco_partition``, record late-change-eco). It printed,
among others::

    PASS  frozen       21 of 21 items passed, 52 s
    PASS  slack        30 of 30 items passed, 149 s
    PASS  bench        15 of 15 items passed, 245 s
    PASS  gatesim      22 of 22 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 819 s
    PASS  drc          3 of 3 items passed, 934 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for anther_mmu_eco: run once with --record, and commit it
    SIGNOFF FAIL anther_mmu_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check that judges the design passed, and ``record`` had no row of
this configuration to compare with. The run was then made again with
``--record``, which wrote the configuration's figures into
``runs/signoff.csv``::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2175.1 wire_length_um=3.8385e+05 power_mw=305.8
      period_ns=1 setup_slack_ns=0.009118 hold_slack_ns=0.013133 ...
    SIGNOFF PASS anther_mmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``levels`` printed ``build/signoff/eco_partition/report.json says PASS``.
The block's design file names the same patched RTL files that the
partition's run read, so the check judges the RTL that the GDS holds.

The second run, from ``build/eco_tree``, printed::

    PASS  bench        16 of 16 items passed, 47 s
    PASS  gatesim      24 of 24 items passed, 60 s
    SIGNOFF PARTIAL anther_mmu_eco (not signed off): 2 passed; not run: lock, design, ...

3. Frozen layout
----------------

The table ``[frozen]`` keeps outline, pins, pin order and placement, and
the wires, vias and fill of every layer from M1 to M9. It lists no
exception. All 21 items passed with no change, and the check counted 0
cells added, removed, resized or moved and 0 nets rerouted.

The start is the DEF that the frozen final stage writes
(``build/anther_mmu/final/anther_mmu.def``), not its database. Because the
final stage writes its input unchanged, the frozen database and the ECO'd
one are the same file. A run of the check alone with the frozen database as
its start (``--only frozen``, scratch configuration in ``build/eco_mmu``)
stopped with::

    ERROR frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself

4. Before and after
-------------------

The frozen block's timing and routing figures come from run
route-top-hold, whose sign-off of those two checks read the same top
database with the frozen partition's views
(``build/signoff/anther_mmu_hold``). That run holds no other figure, so
the other rows come from run signoff-clean, the whole sign-off of the
frozen block before the hold round (four BUFx2 cells fewer). The
following table compares them with this run.

==================================  ==============  ==============  ==============
Figure                              Frozen          Frozen run      ECO'd
==================================  ==============  ==============  ==============
setup WNS at SS (func)              +9.1 ps         route-top-hold  +9.1 ps
setup WNS at FF (func)              +123.9 ps       route-top-hold  +123.9 ps
hold WNS at SS (func, shift)        +16.5 ps        route-top-hold  +16.5 ps
hold WNS at FF (func, shift)        +13.1 ps        route-top-hold  +13.1 ps
setup WNS at SS (shift)             +6,960.4 ps     route-top-hold  +6,939.3 ps
wire length                         383,848 um      route-top-hold  383,848 um
vias                                134,771         route-top-hold  134,771
router violations                   0               route-top-hold  0
placed cells                        10,890          signoff-clean   10,894
cell area                           2,174.8 um2     signoff-clean   2,175.1 um2
cells at both levels                85,641          signoff-clean   84,909
power on the workload               305.79 mW       signoff-clean   305.80 mW
static drop (VDD)                   0.996%          signoff-clean   0.996%
clock skew, port skew               56.4, 34.1 ps   signoff-clean   56.4, 34.1 ps
DRC violations                      0               signoff-clean   0
mutants caught                      30/30           signoff-clean   30/30
==================================  ==============  ==============  ==============

The partition's views move one figure at the top. Setup in shift mode at
SS falls by 21.1 ps, on the path from ``u_part_ne/scan_out[2]`` through
the scan output gate to ``scan_out[6]``. The ECO'd view gives that pin a
clock-to-output delay of 495.5 ps against 474.4 ps (the partition's
record gave up to 25 ps on that pin). The other view changes
(11 ps on ``enq_desc[104]``, up to 1.35 ps of hold on the ``pool_free``
inputs at FF) move no worst slack in any other mode or corner, and no
timing check at the top misses. The fall in cells at both levels is the ECO'd
partition's smaller synthesized netlist (19,699 logic cells against
19,882 in each instance).

5. Failed or unchecked
----------------------

The following items failed or were not checked:

- The first run failed ``record`` for want of rows. The second run, with
  ``--record``, gives SIGNOFF PASS and writes the rows that later runs
  are compared with.
- Flat timing across both levels was not run here. The top's sign-off
  times the partition by its Liberty views and leaves the paths inside it
  to the partition's own sign-off. Record flat-timing-eco times the same
  top flat with the ECO'd partition.
- Both targets were run as ``make -f eco/block_eco.mk`` with the values of
  the variables that it reads from ``flow/top.mk``, ``eco/eco.mk``,
  ``eco/partition_eco.mk`` and the Makefile given on the command line, not
  through the Makefile. There the inputs chain to the rules of the frozen
  top, the patched copy and the ECO'd partition, which this run did not
  exercise. The patched copy is older than some sources of the checkout,
  so the first run through the Makefile will copy it again.
- The ECO'd partition's sign-off was not rerun. ``levels`` read the run of
  record late-change-eco, whose GDS and RTL are the current ones.
- The frozen block has no whole sign-off on the database of run
  route-top-hold yet, so the rows marked signoff-clean compare two top
  databases that differ by the four hold buffers.
- The hand-off views of the ECO'd block were not written here. ``make
  signoff`` now builds and signs off the ECO'd block after the frozen
  levels and the ECO'd partition, and ``make handoff`` writes the views of
  both stages.
