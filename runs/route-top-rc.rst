.. ==========================================================================
.. route-top-rc.rst
.. Correlated wire RC, grid over the partitions, second ECO round
.. ==========================================================================

route-top-rc
============

The top of record route-top-repeaters failed sign-off on static drop
(2.18%) and on six slews over 320 ps, and the own checks read flat hold
at FF 0.9 ps short and the ``axi_clk`` registers 57 ps before their
target at FF. This run rebuilt the top from its grid on the same
floorplan and the same partition (record partition-aspect), with one
change for each cause.

1. Causes and fixes
-------------------

**Static drop.** The sign-off's drop analysis feeds each partition's
current into its M6 supply pins. With partition power alone on the routed
top's grid, the drop was 2.12% on VDD, 0.08% with M6 taken as ideal and
1.95% with M7 ideal, so nearly all of it lay along the partition's pins
between two M7 straps 10.8 um apart. The partition's macro grid now adds
M7 straps in line with the block's, 5.4 um apart over the partitions
only, and the same analysis read 1.00% and 0.77%. The spine and channel
keep 10.8 um for their buses.

**Wire RC.** ``scripts/rc_correlation.py`` fitted each layer's
resistance and capacitance per micron to the routed DEF and extracted
SPEF of record route-top-repeaters (4,203 nets of 10 um and more).

::

    layer  length um  C fF/um platform  ratio  R ohm/um platform  ratio
    M3         51195   0.1809   0.1540   1.18     35.25    36.33   0.97
    M5         43757   0.2116   0.1716   1.23     21.02    19.30   1.09
    M6         22848   0.1633   0.1761   0.93     15.88    11.86   1.34
    M7        207739   0.2104   0.1470   1.43     13.33    12.53   1.06
    extracted/platform on routed lengths: C 1.296, R 1.116

``flow/top/top_rc.tcl`` sets the fitted values of M3, M5, M6 and M7 for
every estimate of the top, and 0.1985 fF/um for placement estimates. With
them the tree stage's target for the partitions moved from 371 to 404 ps
at SS, against 408 ps read after routing.

**Port buffers.** Every port buffer is now moved to the strip row beside
its pin before repair (1,589 moved), and the driver of each planned
channel net takes BUFx16f or INVx13 (265 strengthened). Three far paths
found no channel crossing after the move and got no repeater (565 of
568); their nets were not traced.

**Post-route slews and hold.** The first ECO round repairs slews with a
20% margin and hold with 15 ps.

2. First build
--------------

The stages ran at six threads: grid 45 s, placement 67 s, scan 14 s, tree
200 s, global route stage 618 s, detailed route 1,135 s, first ECO round
2,277 s, final 55 s.

::

    worst clk         -40.1 ps                    (placement, ideal clocks, scan_out[6])
    Total          3578294        656514           18.35%             0 /  0 /  0
    worst slack max 12.2
    worst slack min 11.8
    [INFO DRT-0199]   Number of violations = 0.

The first ECO round's own report::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted            -3.4     -3.4     11.5      8.4      9.6      1      0     17
  after hold repair             7.2      0.0     19.4     15.0     15.0      0      0      0
  cells added                               190
  nets rerouted                           13203
  router violations                           0

Sign-off then failed only on slews and on the pending row of the drop,
which passed (0.996% on VDD, 0.768% on VSS). The full reroute had
lengthened six long nets, planned channel nets of 160 to 190 um that came
out at 205 to 262 um, mostly on M7.

::

    u_north_ports/part_ing_desc[339]$_DFF_P_/D    0.320000    0.366737   -0.046737 (VIOLATED)
    u_south_ports/channel_rep_13310208/A    0.320000    0.331546   -0.011546 (VIOLATED)

Flat timing across both levels passed (setup +13.7 ps at SS, hold +4.7 ps
at SS and +3.4 ps at FF). The target check passed ``clk`` (+3 ps at SS,
-4 ps at FF) and failed ``axi_clk`` at FF::

    PASS  axi_clk SS insertion 394 to 472 ps, skew 78 ps, mean 427 ps, +19 ps from the target
    FAIL  axi_clk FF insertion 231 to 280 ps, skew 49 ps, mean 252 ps, -35 ps from the target, beyond 30.0 ps

3. Second ECO round
-------------------

A second round on the first round's own extraction, repairing slews,
setup and hold with an incremental reroute, added 50 cells (hold at 44
endpoints) and ended its third pass with a short in the south strip
(net12197 against net11798 on M2, y = 3.0 um), where the port buffers
stand at their pins. It was not kept. A round that repairs slews alone
(5% margin) added 14 cells, rerouted 28 nets and ended clean in 684 s::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted            14.5      0.0      5.7      1.9      1.9      0      0      6
  after slew repair            18.9      0.0      5.7      1.9      1.9      0      0      0
  router violations                           0

On its final database the sign-off's electrical, slack and routing checks
passed, with no slew over the limit, setup +21.4 ps at SS and hold
+3.0 ps at FF by the flow's final report. The flow now runs this round
and the final stage reads it. A whole sign-off run with ``--record`` on
that database, with the pending rows of the drop and the slews removed,
wrote the top's figures to ``runs/signoff.csv``::

    SIGNOFF PASS anther_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That database still has the L delay stages of ``axi_clk`` (section 4).

4. axi_clk at FF
----------------

The ``axi_clk`` registers are reached almost only through delay stages,
whereas a third of the partitions' latency is wire, which is as slow at
FF as at SS. A BUFx4 stage in SL keeps 56% of its SS delay at FF,
against 51% in L (a five-stage chain with 0.5 fF loads, timed alone), so
the ``axi_clk`` stages are now SL. The tree stage then balanced the
registers as follows (ps), against +12.2 and -18.7 ps from the ``clk``
registers with L stages::

    balanced ss   partitions  403.8  clk registers  416.5  axi_clk registers  418.7 ps
    balanced ff   partitions  274.7  clk registers  270.2  axi_clk registers  265.9 ps

5. Not kept, not run
--------------------

An allowance in the tree stage for the offset between its estimate and
the routed sign-off figure of the first build was tried at the tree stage
alone. It took one stage more (28) and put the ``axi_clk`` registers
22.8 ps after the ``clk`` registers at SS. It rested on the offsets of a
single build and was taken out. The correlation of
M2 and M4, which carry 6% of the wire, was not adopted.
