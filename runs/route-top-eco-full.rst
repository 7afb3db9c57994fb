.. ==========================================================================
.. route-top-eco-full.rst
.. The top's first ECO round with the whole block rerouted
.. ==========================================================================

route-top-eco-full
==================

The top's first ECO round was run again on the routed database of record
route-top-eco-rounds (unchanged: the partition, its views and the top up
to ``5_route.odb`` were not rebuilt), now rerouting the whole repaired
block, as that record's "Next" section planned. Six threads a run.

Change
------

``ECO_REROUTE=full`` for the first round (``flow/top.mk``): after repair
and legalisation, every signal and clock net loses its wire and guides,
the block is routed globally on the partitions' routing model with the
routing stage's layers and adjustments, and the detailed route runs
without an iteration limit, followed by the antenna check. The second
round stays incremental.

Global route
------------

With 50 congestion iterations, as in the routing stage, the global route
of the repaired block ran for two hours and stopped::

  M6              853616         99698           11.68%             1 /  0 /  5
  M7             1791166        408383           22.80%             0 /  1 /  1
  Total          3793502        865815           22.82%             1 /  1 /  6
  [INFO GRT-0018] Total wirelength: 536538 um
  [ERROR GRT-0116] Global routing finished with congestion.

The routing stage had reached no overflow after 16 iterations on the
database before repair. A second session, started beside it from the same
repaired state with 20 iterations and overflow allowed, ended after
16 min 18 s with 11 overflowing gcells (519,212 um), all on M6, ten at
the spine's east edge (x = 104.9 um, y = 97 to 130 um) and one at
x = 91.2 um, each one track over its capacity (0 to 4)::

  M6              853616         96897           11.35%             1 /  0 / 11
  Total          3793502        837091           22.07%             1 /  0 / 11

The stage now runs 20 iterations with overflow allowed. The result below
comes from that second session, whose script had the committed stage's
commands; the later change for leftover router violations does not act
on a route that ends clean. The stage was not run again from the commit.
Where the first session's 6 overflowing gcells lay was not kept.

Detailed route
--------------

Violations at each iteration (``DRT-0199``)::

  12754 1251 752 182 162 138 119 119 115 108 91 62 62 45 13 13 6 6 6 5 5 5 5 5 16
  5 5 4 4 4 4 4 4 4 4 4 4 4 4 60 0

The last four, from iteration 27 to 38, lay on M6 at the east edge of
``u_part_sw`` (x = 93.30 um, read at iteration 30): three shorts and a spacing violation against
the partition's M6 obstruction, on ``pool_free[15]`` and three repair
nets. The route ended with none after 41 iterations and 1 h 58 min
(7,505 MB, peak 13,051 MB), 477,166 um of wire against 477,992 um in the
routing stage; the round took 2 h 20 min. The antenna check found
nothing. A stage that ends with router violations now hands their nets
to the second round instead of stopping.

Timing after the first round
----------------------------

The repair's own figures were those of record route-top-eco-rounds (it
starts from the same database): +5.2 ps setup, +10.2 ps hold, 2 slews.
It added 348 cells, resized 101 and swapped 25 between threshold
flavours. The extraction of the rerouted block read (ps, setup at SS,
hold at SS and FF)::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted          -197.5  -4785.7     15.1     -3.5     -3.5     87      2    101

The worst path is ``rel_handle[29]`` into its port register::

   1   12.6   20.9   38.6 1110.3 v wire3460/Y (BUFx16f_ASAP7_75t_R)
   1   74.7   19.4   48.2 1158.5 v u_south_ports/wire10647/Y (BUFx16f_ASAP7_75t_R)
   1   13.7   61.5  307.4 1465.9 v u_south_ports/place8891/Y (BUFx4f_ASAP7_75t_SL)
   1   26.9   65.1   52.7 1518.5 v u_south_ports/place8890/Y (BUFx4f_ASAP7_75t_SL)
              109.0   31.0 1549.5 v u_south_ports/part_rel_handle[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                  -197.5   slack (VIOLATED)

The pin is on the south edge at (125.9, 0.0) um and its register is in the
north strip at (102.8, 334.5) um, beside the north partitions that it
feeds, with 450 ps left after the 550 ps input budget. The repair's
buffer ``u_south_ports/wire10647`` at (102.9, 45.9) drives the next
buffer at (102.3, 172.8) through 74.7 fF, about three times what 127 um of
wire gives at the estimate's capacitance, which points to a route well
off the straight line (the route itself was not drawn). The other misses
are at the same places as before the ECO: ingress descriptors into north
port registers, release handles, the bridge's response select and
enqueue outputs. A port path of this length is set by the distance and
the spine's room for repeaters more than by the ECO; see "Next".

The ECO's estimate of each repaired net is its placement length with the
wire capacitance raised by a quarter, and both the repair and the
estimate assume a route near the straight line. In a 12 um spine full
of cells (layout picture), beside partitions that are open to the top
only on M7 and the withheld M6 bands, the rerouted nets came out longer:
87 setup endpoints and 101 slews, against 0 and 2 on the repair's
figures.

Clock insertion against the target
----------------------------------

The own target check failed the top's ``axi_clk`` tree at FF in record
route-top-eco-rounds (mean register arrival 261 ps against 328 ps). The
routed database before the ECO was timed here once with the tree
stage's placement estimate (``set_wire_rc -clock -layer M5``) and once
with its extraction (mean register arrival and partition clock pins, ps)::

                 clk SS   clk FF   axi_clk SS  axi_clk FF   partition pins SS / FF
  placement       408.4    259.5      432.2       253.5       188 to 189 / 137 to 138
  extracted       466.1    301.8      440.0       259.1       216 to 232 / 158 to 175

The tree stage balanced ``axi_clk`` to the ``clk`` registers on the
placement estimate. Extracted, the ``clk`` side grew by 58 ps at SS and
42 ps at FF, ``axi_clk`` by 8 and 6 ps: the ``clk`` registers hang below
the spine trunk (foot to mid-spine repeater and back) and a tree whose
leaves average 179 um of wire, where the 88 ``axi_clk`` registers sit
in the south strip beside their pin. A delay stage on ``axi_clk`` cannot
mend it at both corners: it needs 36 to 96 ps at FF and at most 54 ps at
SS, and a buffer stage here is 1.5 to 1.7 times slower at SS than at FF.
The tree stage has to balance the two clocks on routed or global-route
parasitics, with wire in the ``axi_clk`` branch, in the next rebuild from
the tree.

Second round
------------

The second round repaired the extracted first round on its own figures::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted          -197.5  -4785.7     15.1     -3.5     -3.5     87      2    101
  after slew repair           -49.8   -571.5     15.1     -3.5     -3.5     24      2      1
  after setup repair            6.1      0.0     15.1     -3.5     -3.5      0      2      4
  after hold repair             6.1      0.0     19.8     10.1     10.1      0      0      4
  after setup touch-up          6.1      0.0     19.8     10.1     10.1      0      0      4

It found 201 slews, inserted 145 buffers on 174 nets for them, 3 for
setup and 79 for hold, resized 121 cells (61 between flavours), and
legalisation moved cells by up to 58.0 um: a change as large as the first
round's. Its incremental detailed route went::

  pass 1   13295 1318 756 394 348 283 263 250

and was stopped after 43 minutes, 8 iterations into its first pass, since
it followed the first round's incremental passes of record
route-top-eco-rounds (19,304 to 193, then diverging). No second-round
database was written. The flow's final stage now reads the first round
(``top-eco``); the second round stays as ``make top-eco-second``, outside
the flow.

Final stage and sign-off
------------------------

The final stage on the first round read (``6_final.rpt``, ps)::

  corner     setup_ps setup_tns_ps      hold_ps  hold_tns_ps
  ss         -197.4      -4785.6         15.1          0.0
  ff          -56.3       -101.7         -3.5         -3.5
  standard cells                  11394
  Vt SL                            1362  12.0%
  router markers                      0

A first sign-off run on it ended with ``ERROR gatesim``: the netlist
written from the database held three nets named ``5_3_eco_slew_net*``
(and their buffers), which start with a digit and were written without
an escape, so the gate-level simulation's parse stopped at line 11,935.
The names come from the ECO's driver-strengthening step, which takes the
round's name as its prefix. The final stage now puts a letter in front of
such names (6 cells and nets), and sign-off was run again.

``signoff run signoff/anther_mmu.toml -j 6 --record`` on the final
database gave SIGNOFF OPEN, 27 checks passed, slack and electrical open
(figures in ``runs/signoff.csv``):

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup -180.5 ps at SS, ``rel_handle[29]`` to its port
                    register, 71 endpoints, -3.675 ns in all (ingress and
                    release inputs to far-row port registers, the bridge's
                    response select); -137.9 ps on 18 enqueue outputs;
                    at TT -95.0 ps (5 endpoints), at FF -42.8 ps (2);
                    hold -3.5 ps at FF on one path,
                    ``u_axi_slave/req_wdata[13]`` to
                    ``u_reg_bridge/cfg_req_wdata[13]``, in both modes
electrical          101 slews over 320 ps at SS (67 at TT, 63 at FF),
                    worst 768 ps at ``u_north_ports/part_ing_desc[341]``
mutants             30 of 30 and 20 of 20
gatesim             pass, 20 of 20, with the renamed netlist
drc                 pass (160 of 798 windows, as the command draws them)
ir                  pass, 1.42% as before
power               306.1 mW (306.05 before the ECO)
every other check   pass, among them crossings, exceptions, constrained,
                    sdc, clocks, lvs, routing, equiv and rtl
==================  ==========================================================

Against the routed database without its ECO (record
route-top-eco-rounds: setup -155.1 ps on 71 endpoints, outputs -66.5 ps
on 25, hold -7.3 ps on 13, 172 slews up to 962 ps), the first round
halves the hold misses and takes 71 slews away, and leaves the worst
setup path 25 ps worse.

Own checks
----------

Flat timing (``make check-flat-timing``, on the outputs of this sign-off
run and the partition's)::

  FLAT func  SS  setup   -159.5 ps  enq_desc[156]                                       hold     -6.3 ps  u_south_ports/part_rel_handle[74]$_DFF_P_/D
  FLAT shift SS  setup   6764.3 ps  scan_out[3]                                         hold    -14.9 ps  u_south_ports/part_rel_handle[74]$_DFF_P_/D
  FLAT func  FF  setup    -34.1 ps  u_south_ports/part_rel_handle[29]$_DFF_P_/D         hold     -4.7 ps  u_south_ports/part_rel_valid[2]$_SDFF_PN0_/D
  FLAT shift FF  setup   6977.1 ps  u_north_ports/part_ing_desc[322]$_DFF_P_/D          hold     -3.5 ps  u_reg_bridge/cfg_req_wdata[13]$_DFF_P_/D

The five worst hold paths of each clock end at the top's own registers.
Flat timing reads a hold miss at SS that sign-off does not. The path
from ``rel_handle[74]`` counts its input delay (0 ps for hold) from the
reference register that the SDC picks at the mean clock arrival; in flat
timing, which sees the partitions' registers, that is
``u_part_ne/u_regs.g_threshold[0].xon_offset_value[0]`` at 407.7 ps,
while the capturing port register in the south strip is clocked at
500.1 ps. Sign-off reads the partitions through their views and reads
no such miss; its reference register was not looked up in this run. Its slew report lists pins inside the partitions up to
1,062 ps (``u_part_nw/hold6936/A``, a partition's hold buffer behind its
input pin): the partition views give the top no transition limit at their
inputs, so the top's sign-off does not see these. Whether the routed top
before the ECO had them was not checked.

The target check (``make check-targets``) passed the partition as before
and, at the top, SLVT 12.0% (1,362 of 11,394 cells), pin sides and
channels, and failed ``axi_clk`` at FF as before (mean 261 ps, -66 ps
from the target). The scan shift and four-state reset checks were not
run again: their inputs (the top's scan database and the synthesis
netlists) did not change.

Next
----

- The port paths that cross the block's height are not an ECO problem.
  ``rel_handle`` and ``ing_desc`` bits enter on one edge and are
  registered beside the partitions at the far end, up to 335 um away,
  with 450 ps after the input budget; the spine is 12 um wide and full
  (layout picture). The bench measures 8 cycles from north pin to south
  pin against 10 allowed, so a register stage at the pin edge for the
  ingress descriptors fits the specification. The release path has no
  such room (the shared free-space lag is 6 cycles, at its limit), so
  its pins need to sit on the edge beside the registers that they feed,
  or the spine needs room for repeaters. Either changes the RTL or the
  pin plan after freeze, for the reason in this record.
- The partition views need a transition limit on their inputs, so that
  the top's sign-off sees the slews that flat timing reads.
- The tree stage has to balance ``axi_clk`` to ``clk`` on routed or
  global-route parasitics.
