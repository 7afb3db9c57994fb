.. ==========================================================================
.. late-change-bench.rst
.. Bench, mutants and coverage on the patched copy
.. ==========================================================================

late-change-bench
=================

The late change was checked on the copy that ``make eco-tree`` builds in
``build/eco_tree``, the frozen sources with the patches of ``eco/rtl`` and
``eco/tb`` applied. ``make eco-bench`` ran lock, design and bench at both
levels, and ``make eco-mutants`` and ``make eco-coverage`` ran the top's
configuration with 4 jobs. The partition's configuration sets nothing for
mutants or coverage and its RTL is drawn from within the top's, so it was
not run for either. ``make bench`` ran the frozen bench on the frozen RTL.
The RTL patch and the model patch are unchanged, and only the bench patch
was extended.

Tests added
-----------

Review row 27 was decided as specified: a demoted packet is dropped
without a pause once the lossy pool is full and the minimum guarantee and
headroom of group L-1 are used. The second phase of ``+test=demotion``
already drove that case, and it now also asserts that both drops are
demoted drops, that DROP_COUNT of lane 0 rose by 2, and that ``pfc_xoff``
of port 0 priority L-1 never rose during the phase.

For review row 28 a third phase works the row's case with the lossy pool
at size 0, MIN 144, HEADROOM 256 and 64-cell demoted packets. Six are
admitted and the seventh dropped with PFC clear, partition 1 fills pool
L-1 under its own minimum, PFC rises with a ceiling of 640, and four of
five more are admitted. The phase then shows the replacement case: group
L-1 holds 1,000 cells in pool L-1 when PFC rises (ceiling 1,256), 750 of
them are released while an XON offset of 2,000 keeps PFC set, and four
250-cell demoted packets are admitted into the full lossy pool. The run
prints::

    NOTE cycle 13109: lossy pool of size 0 holds 640 cells of group L-1 after PFC rose
    NOTE cycle 13867: lossy pool of size 0 holds 1000 cells of group L-1 after its pool L-1 packets were released

The reference model needed no change, because it already judged a
demoted packet on the group side of group L-1 with the shared term of the
lossy pool and latched the ceiling from the group count. It gave the same
decision as the RTL at every enqueue output, so the case shows no RTL
bug. The 640 cells lie within the margin of MIN + 2 x HEADROOM (656) and
beyond the 400 stated before. The 1,000 cells of the replacement case are
a weakness of the change as specified, left for an architecture decision.

The new checks were seen to fail on two bad designs in scratch copies.
With the lane's shared term taken from group L-1 alone (the first row of
the table of alternatives in the specification) the run gave 992
failures, among them::

    BENCH FAIL cycle 11979: DROP_COUNT of lane 0 after two demoted drops at 00008010 reads 00000000, expected 00000002 (mask ffffffff)
    BENCH FAIL cycle 13004: lane 0 demoted packet 6 of 64 cells against 144 + 0 + 256: admit=1, expected 0

With XOFF of group L-1 taken from the smaller of pools L-1 and L (the
second row) it gave 1,109 failures, among them::

    BENCH FAIL cycle 11979: pfc_xoff of port 0 priority L-1 rose after edge 11859 while demoted packets were dropped

Further mutant draws
--------------------

The standard draw places no mutant in the lines that the RTL patch
changes, so two further draws were run on the patched copy with
``--seed 2`` and ``--seed 3``. Draw 2 caught 25 of 30 over all modules,
under the bar of 26, and the same draw on the frozen RTL with the frozen
bench gave the same 25 of 30 and the same seven survivors. None of the
survivors lies in the changed logic.

``+test=pfc`` now ends with every lossless group of every port taken in
turn through a PFC rise at 1,066 cells with a ceiling of 9,266, a 50-cell
probe that only bit 13 of the ceiling admits, and a hold at 1,006 cells
between XON 1,005 and XOFF 1,009, where bit 3 of the count decides the
XON compare. It caught survivors 5 and 27 of draw 2 and 15 of draw 3. Two
more directed cases were tried and then removed, because they caught
nothing: drops of one group beside back-to-back releases of it on every
lane (for survivor 25), and a core reset after a drop on every lane (for
survivor 106).

The mutant results are given in the following table.

================================  ====================  ====================
Draw                              Before                After
================================  ====================  ====================
standard, all modules             30 of 30              30 of 30
standard, control logic           20 of 20              20 of 20
seed 2, all modules               25 of 30              27 of 30
seed 2, control logic             18 of 20              18 of 20
seed 3, all modules               29 of 30              30 of 30
seed 3, control logic             19 of 20              19 of 20
================================  ====================  ====================

Six survivors of the further draws remain, each a weakness of the bench.

* 13: the clock of the MIN register gate of group 1 in partition 2
  inverted. The register takes a write half a cycle early, and the bench
  judges no decision within 12 cycles of a threshold write, so nothing
  shows it.
* 17: the register bridge enters the core reset one cycle later. The
  interface allows the core to be in reset as late as two edges after
  ``rst_n`` falls, so no check can require the earlier edge.
* 25: a dropped charge not forwarded to the next release of the same
  group count in lane 1 of partition 3. The forward then takes the stored
  count, which differs only when the two forwarded counts of one counter
  disagree. No case that the bench makes showed a difference, and why
  none can was not settled.
* 95: the PFC state of lane 0 of partition 3 not cleared by the core
  reset. Every count is 0 after the reset, so the state clears at the
  first edge out of it, while ``pfc_xoff`` and PFC_STATE stay high until
  software sets the enable bit.
* 105: the bridge leaves the core reset for one cycle, which happens only
  for a ``rst_n`` pulse of exactly one cycle. The bench never makes one.
* 106: a DROP_COUNT write of lane 1 in partition 2 wins over the core
  reset. It needs that write at the edge at which the registered reset
  asserts.

Results
-------

The verdict lines of the final runs were::

    PASS  bench        15 of 15 items passed, 24 s      (eco_bench_partition)
    PASS  bench        16 of 16 items passed, 23 s      (eco_bench_mmu)
    PASS  mutants      2 of 2 items passed, 154 s       (eco_mutants_mmu)
    PASS  coverage     3 of 3 items passed, 32 s        (eco_coverage_mmu)
    PASS  bench        13 of 13 items passed, 40 s      (bench_partition, frozen)
    PASS  bench        14 of 14 items passed, 40 s      (bench_mmu, frozen)

The figures before and after the bench was extended are given in the
following table.

==================================  ====================  ====================
Figure                              Before                After
==================================  ====================  ====================
bench runs passed, partition        12 of 12              12 of 12
bench runs passed, top              12 of 12              12 of 12
cycles of ``+test=demotion``        17,079                19,133
cycles of ``+test=pfc``             16,555                25,419
RTL simulation of all runs, top     4.1 s                 4.7 s
line coverage                       601 of 603 (99.67%)   601 of 603 (99.67%)
branch coverage                     192 of 194 (98.97%)   192 of 194 (98.97%)
==================================  ====================  ====================

The lines and branches not reached are the saturation of an admitted
group count below 0 and of a dropped one (``anther_pg_counters``), the same
as on the frozen RTL.

Not run
-------

The lock check is not applicable in the copy, which has no locked limits
beside it, and passed in the frozen run. Gate-level simulation,
equivalence and every check after synthesis were not run, because the
ECO'd netlist does not exist yet. The bench was not run on the frozen RTL
with the patched bench in this run.
