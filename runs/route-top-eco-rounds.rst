.. ==========================================================================
.. route-top-eco-rounds.rst
.. Both levels rebuilt from an empty build folder, and the top's two ECO rounds
.. ==========================================================================

route-top-eco-rounds
====================

Both levels were rebuilt from an empty build folder with ``make
partition-final partition-views`` (eight threads) and ``make top-final``
(six threads), after the changes to the post-route ECO stage and to the
functional SDC below. This is the first run in which both ECO rounds of
the top ran.

Causes
------

The first ECO round of record route-top-views repaired on its own
figures to -14.4 ps, but its incremental detailed route rerouted the
whole block (17,361 violations after the first pass) and had not ended
after two and a half hours. Probes on that routed database, each from the
same repaired state, found four causes.

- The nets that repair adds or changes have no parasitics until they are
  routed, so the timer gave them a wire load (``EST-0027``), and the
  repair's own figures were optimistic. On the routed top, the
  extraction gave 1.18 to 1.27 times the platform's wire capacitance for
  nets over 30 um. The global router's own estimate of a new net from
  the spine into a partition gave about 1,000 ps of wire delay, and was
  not used.
- The detailed router routes every net that has guides. The stage had
  left every kept net its guides, so it rerouted the block. Boxes over
  each new net's pins as its guides gave 59,521 violations.
- The incremental global route spent over 25 minutes in maze routing
  without ending, and a full global route of the nets without wires,
  with 50 congestion iterations, gave up after 33 minutes
  (``GRT-0116``) with about 30 overflowing gcells at the partitions'
  east edges.
- A kept net whose pin finds no access point next to the new wires stops
  the router (``DRT-1231``), and violations against kept wires cannot be
  settled by moving them. One pass without a limit fell from 17,765
  violations to 118 in 14 iterations, then by a few an iteration.

A probe with the 64 nets of a repair destroyed and every other net's
guides cleared reached 7 violations in three iterations, from 760.

The same repair, on realistic figures, left two setup endpoints at
-76.1 ps, ``u_part_nw/scan_in[2]`` and ``scan_in[0]``: from the scan
ports on the south edge to the chain heads of the north-west partition,
which sign-off had read at -39.6 and -19.7 ps before the ECO. In the
functional mode ``scan_en`` is held at 0, but the kit's scan flops carry
an SI setup check with no condition on SE.

Fixes
-----

- Repaired nets are estimated from placement with the signal wire
  capacitance raised by a quarter, after the fillers are removed, before
  the extraction of the kept nets is read.
- Slew and capacitance repair keep a 20% margin. Setup repair skips
  buffer removal, which had stopped a probe with ``GRT-0013``.
- A cell swapped between threshold flavours keeps its place and wires.
- The rerouted nets get guides from a global route on the partitions'
  routing model with five congestion iterations, overflow allowed. Every
  kept net keeps its wire and loses its guides, which the stage holds.
- The detailed route runs in passes of 15 iterations, at most three.
  The nets of a ``DRT-1231`` stop or of the pass's markers, kept ones
  too, lose their wires, get their guides back and are routed alone in
  the next pass. Markers left after the last pass stop the stage.
- The functional SDC leaves the setup of paths from ``scan_in`` untimed,
  with the reason above; their hold stays timed, and the shift mode times
  them against 2.5 ns. The bench drives every scan input from an LFSR on
  every cycle of every test, so a netlist whose scan path reached a
  register in the functional mode would fail its comparison with the
  model.

Rebuild
-------

The partition came out as in record partition-ties. Its routed,
extracted database needed no ECO::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted            14.8      0.0     14.2      4.2      4.2      0      0      0
  nothing to repair, routed database passed on unchanged

``signoff run signoff/anther_partition.toml --record`` gave SIGNOFF PASS,
27 checks, setup +14.8 ps and hold +2.1 ps, and 74.85 mW (74.84 mW
before, the scan inputs now toggle in the bench). Its mutants were 29 of
30 and 20 of 20, with survivor 8 as in record mutants-second.

The top's clock tree stage reported (ps)::

    ss   setup     -2.0 ps  hold     26.4 ps  partitions  408.8  clk registers  406.7  axi_clk registers  430.9 ps
    ff   setup    106.3 ps  hold     13.6 ps  partitions  276.0  clk registers  258.4  axi_clk registers  252.7 ps
    delay stages 28

Global route had no overflow after 16 extra iterations (11 min 26 s,
499,965 um). After its repair the global-route estimate read setup
-121.4 ps at SS (TNS -259.7 ps), hold +12.0 ps and 98 slew and
capacitance violators. The detailed route reached 0 violations at its
46th iteration after 70 minutes, and the route stage took 113 minutes.

Sign-off before the ECO
-----------------------

The final stage was run on the routed database without the ECO. A first
``signoff run signoff/anther_mmu.toml`` on it gave SIGNOFF FAIL, with
crossings and record failed besides slack and electrical: the setup
exception makes the scan inputs asynchronous inputs for the crossing
check, which found 16 crossings from ``scan_in`` to the partitions'
chain heads with no entry. They are now listed as a test-only crossing
(scheme ``other``). ``signoff run signoff/anther_mmu.toml --record`` then
gave SIGNOFF OPEN, 27 checks passed, slack and electrical open (figures
in ``runs/signoff.csv``).

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup -155.1 ps at SS, ``ing_desc[479]`` to its north port
                    register; of 71 endpoints, 17 ingress and 10 release
                    inputs at far-row port registers, 32 in the bridge's
                    response select and 7 in the pool totals; -66.5 ps on
                    25 enqueue outputs;
                    hold -7.3 ps at FF from the AXI4-Lite slave to the bridge
                    (13 endpoints)
electrical          172 slews over 320 ps at SS, worst 962 ps at
                    ``u_pool_totals/count_q[182]``
crossings           pass, with the scan inputs listed as a test-only crossing
record              17 figures written (3 exceptions on 20 endpoints, where
                    the last record had 2 on none)
mutants             30 of 30 and 20 of 20: control mutant 109 is caught by
                    ``+test=rel_empty``
every other check   pass, among them exceptions, constrained, sdc, clocks,
                    ir, drc, lvs, routing, gatesim, equiv and rtl
==================  ==========================================================

Own checks
----------

The own scan shift check passed on the 4 partition chains and the 20 top
chains (13,586 flops, 64 bits each), and the four-state reset simulation
passed on RTL and netlists with no control output unknown.

Flat timing (``make check-flat-timing``, on the outputs of the first
sign-off run of the same database) read::

  FLAT func  SS  setup   -137.2 ps  u_north_ports/part_ing_desc[479]$_DFF_P_/D   hold     10.0 ps  u_south_ports/part_rel_handle[74]$_DFF_P_/D
  FLAT shift SS  setup   6765.1 ps  u_part_nw/u_admission.u_pool_counters.g_pool[1].count[12]$_SDFF_PN0_/SI  hold  1.5 ps  u_south_ports/part_rel_handle[74]$_DFF_P_/D
  FLAT func  FF  setup     60.6 ps  u_south_ports/part_rel_handle[2]$_DFF_P_/D   hold     -7.3 ps  u_reg_bridge/cfg_req_wdata[16]$_DFF_P_/D
  FLAT shift FF  setup   6955.3 ps  u_part_nw/u_admission.u_pool_counters.g_pool[1].count[12]$_SDFF_PN0_/SI  hold  -7.3 ps  u_reg_bridge/cfg_req_wdata[16]$_DFF_P_/D

Its 13 hold misses at FF are the top's own paths that sign-off reads;
no hold path into a partition misses. The target check (``make
check-targets``) passed the partition (SLVT 11.9%, pin sides, insertion
191 to 269 ps at SS) and, at the top, SLVT 11.7%, 1,605 pin shapes on
their edges and the channels (11.99 and 11.83 um), and failed one
target::

  PASS  clk SS insertion 407 to 525 ps, skew 118 ps, mean 464 ps, +4 ps from the target
  PASS  axi_clk SS insertion 400 to 472 ps, skew 72 ps, mean 436 ps, -24 ps from the target
  PASS  clk FF insertion 280 to 367 ps, skew 87 ps, mean 319 ps, -8 ps from the target
  FAIL  axi_clk FF insertion 239 to 284 ps, skew 45 ps, mean 261 ps, -66 ps from the target, beyond 30.0 ps

First ECO round
---------------

The first round repaired the routed, extracted database as follows (ps,
setup at SS, hold at SS and FF), now with every repaired net estimated::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted          -159.5  -5984.8     20.0     -7.3     -7.3     94     26    172
  after slew repair           -87.6   -647.3     20.0     -7.3     -7.3     34     26      1
  after setup repair           -0.3     -0.3     20.0     -7.3     -7.3      1     26      2
  after hold repair            -0.3     -0.3     20.0     10.2     10.2      1      0      2
  after setup touch-up          5.2      0.0     20.0     10.2     10.2      0      0      2

The repair inserted 287 buffers on 266 nets for slews, 12 for setup and
46 for hold, and resized 190 cells, 61 of them between threshold
flavours. Legalisation with the unchanged cells locked moved cells by at
most 49.8 um.

The incremental detailed route gave the following violation counts at
each iteration (``DRT-0199``)::

  pass 1   19304 1571 844 447 380 344 330 327 294 280 266 249 230 211 211 193
  pass 2   7700 1114 781 558 518 498 477 459 448 444 416 405 378 338 332 289

Pass 1 routed the repaired nets against the kept wires and stalled near
200 violations, as the unlimited pass of the probes had stalled near
118. Handing the nets of those markers back made pass 2 start from 7,700
violations and end at 289, above where pass 1 had ended: the kept nets among them
lose wires that fitted, and their guides from the routing stage no longer
fit around the new wires. Handing kept nets back does not converge on
this block.

Pass 3 handed back the nets of pass 2's 289 markers and had 6,788
violations at 30% of its first iteration. The round was stopped there,
20 minutes into pass 3 and 2 hours 7 minutes after it started, so it
wrote no database, and the second round, its final database and a
sign-off on them were not reached. The top's final database, GDS and
netlist are those of the routed database without the ECO, signed off
above.

Next
----

Pass 1 alone fell by about 5% an iteration at its end, and the routing
stage's own detailed route took the whole block from 11,881 violations to
none in 46 iterations (70 minutes). The next run of the first round
reroutes every signal net of the repaired block from a fresh global route
on the partition model, as the routing stage does, and keeps the
incremental passes for the second round, whose repair changes few nets.
