.. ==========================================================================
.. signoff-release-2.1.rst
.. Pool totals across a one-edge core reset, frozen outline and pins checked
.. ==========================================================================

signoff-release-2.1
===================

Release 2.1 mends the spine's rebuild of the upper pool-count bits across
a core reset of one edge (Anther-MMU Interface, sections 3.3 and 3.5) and
adds to the sign-off of both 1000 MHz levels the comparison of outline,
pins and pin order with the frozen release's layouts. The partition's
RTL is not touched. The run lays out both tops again from synthesis, the
1000 MHz block and the 1100 MHz grade, keeps the partitions of release
2.0, builds the frozen release's layouts, and signs off all four levels.
It ran in a fresh clone whose build folder was empty apart from the two
partitions' build folders, fast-forwarded at each fix below. Thread
counts: tops 6, partitions 8 (kept), frozen release 8 and 6 (its own),
sign-off 3 or 4.

Mend and bench test
-------------------

With ``rst_n`` low at one ``clk`` edge e and a partition's pool count
at 196,608 cells or more (the low bits' top two bits at 11, or a count
past 262,143), the rebuilt upper bits (``upper_q`` in
``anther_pool_totals.sv``) took their reset from ``totals_rst_n``, low
only at edge e+5, while the partition's counters clear at e+3. At e+4
the low bits fell to 0 and were taken as an upward wrap, the sum
registered at e+5 held the stale upper bits, and the peak and
``OVERCOMMIT`` registers, leaving their reset at e+6, took it.

The bench test ``reset_totals`` (run with ``boundary`` and
``wide_counts``, since the bench has twelve runs) fills the lossy pool of
partition 0 under a minimum guarantee of 1,048,575 to about 204,000,
304,000 and 769,000 cells, holds ``rst_n`` low at exactly one edge, and
reads ``OVERCOMMIT``, every total and every peak after the clear. On the
RTL of release 2.0 it failed::

    BENCH FAIL cycle 51225: OVERCOMMIT 00000004 after a core reset of one edge with 204000 cells in the lossy pool

Commit ``325b277`` resets the upper bits from ``core_delay_n[3]`` of
``anther_reset_dist.sv`` (new output ``upper_rst_n``), low at e+4, the
edge at which the cleared counts first reach the pool input registers;
the bench then passed 16 of 16 items, and the mutants (30 of 30 and 20
of 20) and coverage passed on the mended RTL. The reference model
already cleared every total, peak and ``OVERCOMMIT`` bit at a core
reset.

Partitions kept
---------------

The partition's synthesis reads every RTL file, so its content stamp
changed with the spine's files. The partition was synthesized again at
``325b277`` in a scratch folder, at both speeds (the grade's from the
grade tree): both netlists equal release 2.0's line for line apart from
the source paths in their attributes. The clone's build folder took the
two partitions' build folders of release 2.0 (record
signoff-release-2.0), with their synthesis stamps written for the new
content and dated before their synthesis outputs, so that no partition
stage ran again.

Frozen release's layouts
------------------------

A clone of commit ``f6b671b`` ran ``make partition-final partition-views
top-final`` with an empty build folder and that commit's thread counts,
the goals that ``make frozen-layouts`` (commit ``383cba6``) runs on the
same files taken by ``git archive``; in the release clone
``build/frozen/build`` points at that build, and ``make frozen-layouts``
there then had nothing to do. The top's second routed round was stopped
once by mistake and ran again from its input; it ended with no marker at
its seventh iteration.

Tops
----

Slack in ps at SS, hold at SS and FF, on the flow's own reports:

=====================  =========================  =========================
Stage                  1000 MHz block             1100 MHz grade
=====================  =========================  =========================
tree (placement RC)    +13.5, +22.4 / +12.9       +9.5, +23.3 / +14.4
global route           0 overflow                 0 overflow
first routed round     +27.4, +1.7 / +5.8, 34     +1.8, +9.9 / +10.1, 30
                       slew misses; after          slew misses; after
                       repair +34.9, +17.2 /       repair +12.8, +15.0 /
                       +15.0; 252 cells added,     +15.1; 229 cells added,
                       13,434 nets rerouted,       13,158 nets rerouted,
                       no marker                   no marker
second routed round    +29.6, -5.8 / -2.9, 8       +7.5, +6.5 / +9.9; 2
                       hold and 7 slew misses;     hold cells; 9 cells
                       11 hold cells, 12 slew      added, 18 nets
                       buffers; 23 cells added,    rerouted, no marker
                       46 nets rerouted, no
                       marker (third attempt)
third and fourth       .                          nothing to repair
=====================  =========================  =========================

The 1000 MHz top's second round took three attempts:

============= ================================================  ==========================================
Commit        Finding                                           Fix
============= ================================================  ==========================================
``383cba6``   one M2 short in the spine after the first pass    ``dc4218f``: the markers' nets, kept ones
              (104.827 136.926 to 104.855 136.944 um, net       too, are handed back for a second pass of
              ``net10152`` of a new slew buffer against the     15 iterations before any whole reroute
              kept ``u_spine_regs/_0638_``); the whole reroute
              that followed held 374 violations on M6, V6 and
              M7 at its fifth iteration, and was stopped
``dc4218f``   the same short in the same box after the          ``005fd40``: a new cell on a marker's net
              second pass                                       moves four sites along its row and is
                                                                legalised again before the second pass
``005fd40``   the legaliser put the cell back (0.2 um), and     ``61d5070``: the second round's new cells
              the same short stood                              keep two free sites on each side; the
                                                                grade keeps one, as its round ran
``61d5070``   first pass clean at its fourth iteration          none
============= ================================================  ==========================================

The attempts at ``dc4218f`` and ``005fd40`` were not stopped as
intended (the stop matched no process), ran on beside the next attempt
and ended with errors; they wrote into the same log and into the round's
summary report after the last attempt had written it, and when the
second was stopped its make deleted ``5_4_eco.odb``, which the last
attempt had written and the final stage had read. The final database,
which sign-off, the own checks and the hand-off read, is the last
attempt's. The round and the final stage were then run again at
``61d5070`` from the round's input in a folder of their own. The router
took the same course (2,857, 31, 12 and 0 violations in four
iterations), and the final database, DEF and netlist equal the release
clone's byte for byte; the GDS and SPEF differ only in their date lines.
That run's ``5_4_eco.odb`` took the deleted one's place in the clone.

The grade's rounds took no path that the three fixes change: its second
round's first pass ended with no marker, and its later rounds did not
route. The grade tree's copy of ``top_eco.tcl`` was dated back to before
the grade's rounds after each change, so that they did not run again.

Sign-off
--------

The record runs (``signoff run CONFIG --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, the
grade's power in a run of its own once the grade partition's sign-off
had written its report) wrote both tops' figures to ``runs/signoff.csv``
(commit ``c55ecb5``). Then, with ``--release``:

- ``signoff/anther_partition.toml`` (``-j 3``) and ``make
  grade-signoff-partition GRADE_SIGNOFF_THREADS=3``, started at
  ``dc4218f``; the clone moved to ``005fd40`` during both runs, which
  changed the top's routed ECO script only::

    PASS  frozen       3 of 3 items passed, 132 s
    SIGNOFF PASS anther_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_partition_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with every figure as in release 2.0 (setup +7.3 and +11.2 ps, hold at
  FF +5.3 and +6.3 ps); the grade tree's bench and gate simulation
  passed. The partition's ``[frozen]`` table is new: outline, pins and
  pin order show 0 changes against the frozen release's partition.

- ``signoff/anther_mmu.toml`` (``-j 4``) and ``make grade-signoff-top
  GRADE_SIGNOFF_THREADS=4`` at ``c55ecb5``, side by side::

    PASS  frozen       3 of 3 items passed, 110 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_mmu: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       3 of 3 items passed, 84 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anther_mmu_1100: 31 passed; not applicable: antenna, rebuilt, faults

  and the grade tree's bench and gate simulation of the top passed,
  ``reset_totals`` among them on the final netlist.

Figures of the tops (slack and skew in ps):

======================  ====================  ====================
Figure                  anther_mmu            anther_mmu_1100
======================  ====================  ====================
setup at SS             +28.4 (output)        +9.2 (output)
hold at SS / TT / FF    +7.6 / +11.0 / +8.0   +3.9 / +6.5 / +5.3
port skew               18.9 (axi_clk)        23.4 (clk)
clock skew, slew at TT  25.8, 33.3            32.4, 50.1
worst slew at SS        303.6 (limit 320)     299.7 (limit 320)
static drop             1.005%                1.103%
power (workload, TT)    308.63 mW             339.05 mW
cells placed            11,529                11,239
wire length             389,496 um            387,940 um
frozen                  0 changes             0 changes
======================  ====================  ====================

The block's ``[frozen]`` start is the frozen release's top, and the
grade's is the 1000 MHz top of this run.

Own checks and hand-off
-----------------------

``make checks THREADS=4`` and ``make grade-checks THREADS=4`` then ran
the own checks on the sign-off outputs of both speeds::

    SCAN SHIFT PASS partition: 4 chains of 783 to 784 flops (3134 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 784 flops (14470 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    FLAT TIMING PASS: worst slack in ps func setup 9.2, func SS hold 7.6, shift setup 6935.6, shift SS hold 7.6, func FF hold 5.1, shift FF hold 5.1
    TARGETS FAIL partition: starting utilization 54.8% in scan.odb, not 53.0 +/- 1.0%
    TARGETS FAIL top: axi_clk FF insertion 259 to 311 ps, skew 52 ps, mean 281 ps, -48 ps from the target, beyond 30.0 ps

and at 1100 MHz the same scan shift and reset lines, and::

    FLAT TIMING PASS: worst slack in ps func setup 9.2, func SS hold 3.9, shift setup 6920.1, shift SS hold 3.9, func FF hold 5.1, shift FF hold 5.1
    TARGETS FAIL top: axi_clk FF insertion 271 to 322 ps, skew 51 ps, mean 293 ps, -37 ps from the target, beyond 30.0 ps

with the partition's utilization miss as at 1000 MHz. SLVT is 13.1% and
10.1% of cells at 1000 MHz and 14.5% and 12.7% at 1100 MHz; pin sides,
channel widths and the partitions' insertion at SS pass. The 1000 MHz
top's ``axi_clk`` delay chain has 17 SL stages where release 2.0's had
18, and its FF mean sits 48 ps under the target against 31 ps then.

``make handoff-1000`` and ``make handoff-1100`` wrote the hand-off of
both speeds from these layouts, and each check passed (23 files).

Not done
--------

- The partitions were not laid out again; their layouts are release
  2.0's, on netlists shown equal to this commit's.
- A run of the whole release from an empty build folder at one commit.
- The repairs of the target check's misses listed in the README.
