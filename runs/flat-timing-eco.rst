.. ==========================================================================
.. flat-timing-eco.rst
.. Flat timing of the block before and after the late change
.. ==========================================================================

flat-timing-eco
===============

The block was timed flat with its four partition instances, once with
the frozen partition and once with the ECO'd partition of the late
change (Anther-MMU Specification, section 8). The late change touches
the partition alone, so both runs read the same top. ``make
check-flat-timing`` reads the routed netlists and the extracted SPEF of
both levels as the sign-off command writes them, and times the func and
shift modes at SS and FF. The new target ``make check-flat-timing-eco``
runs the same check on the netlist and SPEF in
``build/signoff/eco_partition`` and writes to
``build/checks/flat_timing_eco``.

For this run the check also writes a port budget table in each session
(``MODE_CORNER.budgets.rpt``). The groups and budgets are read from the
``[[timing.port]]`` entries of the partition's sign-off configuration,
and each port joins the first entry of its mode whose name matches it.
For every group and direction the table gives the number of partition
ports and the worst setup and hold slack on the flat paths through those
pins of ``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and ``u_part_se``,
with the worst path's startpoint and endpoint. The clock port (``clk``)
takes no budget and is left out. The check fails on a budget entry that
matches no port, a missing report section or an unparsed value. A group
whose ports carry no timed path is listed as "no path" and does not fail
the check, so the earlier verdict stays as it was.

1. Runs
-------

Both runs were made at four threads (``CHECKS_THREADS=4``), side by
side, and took about 9 minutes each. The inputs are listed in the
following table.

=======  ==================================  ======================================  ====================================
Run      Top                                 Partition                               Budgets
=======  ==================================  ======================================  ====================================
before   ``build/signoff/anther_mmu_hold``   run signoff-clean's partition   ``signoff/anther_partition.toml``
after    ``build/signoff/anther_mmu_hold``   ``build/signoff/eco_partition``         ``signoff/anther_partition_eco.toml``
=======  ==================================  ======================================  ====================================

The commands were::

    make check-flat-timing CHECKS_THREADS=4 CHECKS_BUILD=build/flat_budgets \
      FLAT_SIGNOFF_TOP=build/signoff/anther_mmu_hold \
      FLAT_SIGNOFF_PART=<run signoff-clean's build>/signoff/anther_partition
    make check-flat-timing-eco CHECKS_THREADS=4 \
      FLAT_SIGNOFF_TOP=build/signoff/anther_mmu_hold

The top is the sign-off output of a later top build whose netlist adds
four BUFx2 hold delay cells (``hold_beside_*``). Its sign-off run
covered routing and slack only, and read hold +16.5 ps at SS and
+13.1 ps at FF. That output was written a few seconds after a first pair
of runs had started on the top of run signoff-clean. The pair
was then made again on the newer top, and the first pair is given in
section 2 for comparison. The frozen partition of run signoff-clean and
the start database of the ECO are the same database (the sign-off reports
of both give one checksum for ``build/anther_partition/final``).

2. Verdicts
-----------

The two runs on the newer top pass::

    before: FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.5,
            shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)
    after:  FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6927.3,
            shift SS hold 16.5, func FF hold 6.4, shift FF hold 6.4 (inputs routed netlists and extracted parasitics)

On the top of run signoff-clean both the frozen and the ECO'd partition
fail at the hold miss of record signoff-clean::

    FLAT TIMING FAIL: func SS hold -0.5 ps at u_south_ports/part_rel_handle[45]$_DFF_P_/D;
    shift SS hold -0.5 ps at u_south_ports/part_rel_handle[45]$_DFF_P_/D (inputs routed netlists and extracted parasitics)

The flat timing script as committed before this change was run on the
same inputs as that first "before" run. It printed the same verdict
line, and its other lines equal those of the new script once the port
lines are removed.

3. Worst slack
--------------

The worst slack of every corner and mode is compared in the following
table, in ps. Setup is judged at SS only. The FF hold endpoints are SRAM
pins, whose timing view is typical only, so those two figures are
estimates.

===================  ==========  ==========  ==========================================================
Figure               before      after       endpoint (after)
===================  ==========  ==========  ==========================================================
func setup, SS       +9.1        +9.1        ``u_south_ports/part_rel_handle[5]$_DFF_P_/D``
shift setup, SS      +6,948.5    +6,927.3    ``scan_out[6]``
func setup, FF       +123.9      +123.9      ``u_south_ports/part_rel_handle[5]$_DFF_P_/D``
shift setup, FF      +7,122.5    +7,122.5    ``enq_desc[128]``
func hold, SS        +16.5       +16.5       ``u_north_ports/part_ing_desc[239]$_DFF_P_/D``
shift hold, SS       +16.5       +16.5       ``u_north_ports/part_ing_desc[239]$_DFF_P_/D``
func hold, FF        +6.0        +6.4        ``u_part_nw/g_lane[0].u_record.g_sram[3].u_record_sram.u_sram/wmask_in[61]``
shift hold, FF       +6.0        +6.4        as func hold at FF
===================  ==========  ==========  ==========================================================

Before the ECO both FF hold figures were at the same SRAM pin of
``u_part_sw``.

Each run timed 33,720 endpoints with every loaded net annotated. The
shift setup at SS is 21 ps smaller after the ECO because the output net
of the last flop of chain 2 in ``u_part_ne``
(``g_lane[1].u_input.desc[9]``) carries 15.6 fF instead of 13.0 fF, so
its path to ``scan_out[6]`` arrives at 953.7 ps instead of 932.5 ps.

4. Partition boundaries
-----------------------

The worst paths into and out of each instance are compared in the
following table, in ps, before and after the ECO. Setup is at SS and
hold at FF, both in func.

===========  ================  ================  ================  ================
Instance     setup in          setup out         hold in           hold out
===========  ================  ================  ================  ================
u_part_nw    +311.9 / +312.4   +356.0 / +354.0   +47.7 / +47.2     +14.4 / +15.4
u_part_ne    +239.4 / +239.4   +361.1 / +359.1   +46.4 / +47.0     +13.4 / +14.0
u_part_sw    +499.8 / +498.4   +347.4 / +345.1   +48.4 / +47.7     +15.8 / +16.8
u_part_se    +485.1 / +485.0   +341.7 / +339.3   +51.2 / +50.5     +15.4 / +16.4
===========  ================  ================  ================  ================

The least input setup slack is the release valid of ``u_part_ne``, from
``u_south_ports/part_rel_valid[2]`` to its record's
``read_enable[2]``. The least output setup slack is the PFC of
``u_part_se``, from ``u_admission.pfc_xoff[56]`` to
``u_north_ports/g_pfc_port[31].xoff_q[0]``. The least hold slack on
either side is on the enqueue outputs into the south port registers of
the top (``u_part_ne`` to ``u_south_ports/enq_desc[128]`` before the ECO
and ``enq_priority[9]`` after it). No boundary figure moves by more than
2.4 ps.

5. Port budgets
---------------

The port budget table of func at SS is given in the following table,
with the flat slack before and after the ECO, in ps. The budget is the
top's share of the cycle in the partition's constraints, given as the
maximum delay for setup and the minimum for hold (500/0). The flat slack belongs to the
whole path across both levels, so the check reports it beside the budget
and does not compare the two.

=========  =========  =====  ======  ================  ================
Group      Direction  Ports  Budget  Setup slack       Hold slack
=========  =========  =====  ======  ================  ================
pool_*     input      60     500/0   +419.2 / +420.3   +191.1 / +188.6
pool_*     output     54     500/0   +560.3 / +558.9   +48.1 / +49.3
scan_*     input      5      500/0   no path           +137.6 / +136.9
scan_*     output     4      500/0   no path           no path
\*         input      203    600/0   +239.4 / +239.4   +123.4 / +123.7
\*         output     244    600/0   +341.7 / +339.3   +29.3 / +30.9
=========  =========  =====  ======  ================  ================

The worst paths after the ECO, from ``build/checks/flat_timing_eco/func_SS.budgets.rpt``::

    pool_*  input   60  setup  500  420.3  u_pool_totals/g_pool[2].free_q[3]$_SDFF_PP0_/QN  u_part_nw/u_admission.u_group_limits.free_q[43]$_DFF_P_/D
    pool_*  output  54  hold     0   49.3  u_part_sw/u_admission.u_pool_counters.g_pool[0].count[15]$_SDFF_PN0_/QN  u_pool_totals/count_q[123]$_DFF_P_/D
    *       input  203  setup  600  239.4  u_south_ports/part_rel_valid[2]$_SDFF_PN0_/QN  u_part_ne/g_lane[0].u_record.read_enable[2]$_SDFF_PN0_/D
    *       output 244  hold     0   30.9  u_part_ne/u_enqueue.enq_priority[3]$_DFF_P_/QN  u_south_ports/enq_priority[9]$_DFF_P_/D

The scan rows without a path follow from the top's functional
constraints. Setup from the scan inputs is a false path there, with its
written reason, and the top gates each scan output with ``scan_en``,
which is held at 0, so no timed path leaves through ``scan_out``. In
shift mode one entry (``*``, 2,500 ps) holds all 268 input and 302 output
ports, and it reads setup +7,010.1 and +6,927.3 ps and hold +123.7 and
+30.9 ps after the ECO.

6. Bad input
------------

The check was run once with ``tests/cases/flat_budget_unmatched.toml``,
a copy of the partition's port budgets with a first entry ``credit_*``,
which no partition port matches (``make check-flat-timing
FLAT_CONFIG_PART=tests/cases/flat_budget_unmatched.toml`` on the inputs
of run signoff-clean). It failed with::

    FLAT TIMING FAIL: func SS hold -0.5 ps at u_south_ports/part_rel_handle[45]$_DFF_P_/D;
    func SS: port budget credit_* matches no port of the partition;
    shift SS hold -0.5 ps at u_south_ports/part_rel_handle[45]$_DFF_P_/D;
    func FF: port budget credit_* matches no port of the partition
    (inputs routed netlists and extracted parasitics)

Three configurations written only for the purpose and not kept were
also seen to stop the check before any session: a budget given as a
string, an included file with port entries and an entry with
``input_pct`` in place of ``input_ns``.

7. Not checked
--------------

- TT was not timed, and setup at FF is reported without being judged.
- The new target was run only on routed inputs. It refuses
  ``FLAT_INPUTS=placed``, since only sign-off writes the ECO'd
  partition's netlist and parasitics.
- ``make check-selftest`` was not run, and it has no case for the port
  budget table yet. The unmatched budget was fed by hand as above.
- The table does not judge slack against the budgets. The budgets
  themselves are the sign-off command's to check at the partition level.
- The newer top's sign-off run covered routing and slack only, so that
  top is not signed off.
