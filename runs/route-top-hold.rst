.. ==========================================================================
.. route-top-hold.rst
.. Hold delay cells beside the capturing registers
.. ==========================================================================

route-top-hold
==============

The top of run signoff-clean missed hold at SS by 0.45 ps at one of
4,867 endpoints, the input path from ``rel_handle[45]`` through its port
buffer into ``u_south_ports/part_rel_handle[45]``. This run rebuilt the
second ECO round and the final stage of that top, from its first round's
database and extraction, with hold cells placed beside the capturing
registers.

1. Cause
--------

The first ECO round repairs hold with a 15 ps margin on the routing
stage's extraction and then reroutes the whole block. Its log read the
worst hold at +6.5 ps before repair and +15.0 ps after, with no cell on
the ``rel_handle[45]`` path. The full reroute then moved the clock
arrival at the capturing register against the reference register of the
port budget, and the path came out at -0.45 ps.

A second round that repaired hold with the resizer put its buffers next
to the drivers, which are the port buffers at their pins in the south
strip, and its incremental reroute ended with a short on M2 there. The
capturing register stands in the spine at (101.4, 142.0) um, 140 um from
its port buffer at (94.3, 1.9) um.

2. Fix
------

The second round now inserts one ``BUFx2_ASAP7_75t_R`` in front of each
register data pin that reads under 10 ps of hold at SS or FF, in func or
shift, on the first round's extraction. The cell is placed at the
register and legalised beside it (``flow/top/top_hold_beside.tcl``). An
endpoint with less than 30 ps of setup would be left to the report, and
none was. The round's report::

    hold cells beside registers, margin 10.0 ps, cell BUFx2_ASAP7_75t_R
      u_south_ports/part_rel_handle[45]$_DFF_P_/D   0.4 ps  hold_beside_111772
      u_south_ports/part_rel_handle[74]$_DFF_P_/D   9.1 ps  hold_beside_211773
      u_north_ports/part_ing_desc[210]$_DFF_P_/D    7.6 ps  hold_beside_311774
      u_north_ports/part_ing_desc[67]$_DFF_P_/D     8.7 ps  hold_beside_411775
    after hold cells beside registers   3.2   0.0   17.1   11.4   11.4   0   0   0
    cells added                                14
    cells swapped in flavour                    4
    nets rerouted                              28
    router violations                           0

The setup figures printed in the round after insertion (165 to 302 ps)
are from placement estimates of the split nets and are not used. The
other ten cells added are the round's slew repair, as before.

3. Results
----------

The sign-off command ran the slack and routing checks on the new final
database (``--only slack,routing``), and the flat timing check ran on its
extraction with the partition of run signoff-clean::

    PASS  routing      6 of 6 items passed
    figures: wire_length_um=3.8385e+05 setup_slack_ns=0.009118 hold_slack_ns=0.013133
    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5,
      shift setup 6948.5, shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0

The slack check passed all 30 timing items and failed only on its
pending row, which asked for the row's removal.

The figures are compared with those of run signoff-clean in the
following table, in ps.

==========================  ==============  ==========
Figure                      signoff-clean   this run
==========================  ==============  ==========
setup at SS (sign-off)      +8.9            +9.1
hold at SS (sign-off)       -0.45           +16.5
hold at FF (sign-off)       +3.5            +13.1
flat setup at SS            +8.9            +9.1
flat hold at SS             -0.5            +16.5
flat hold at FF             +3.5            +6.0
wire length (um)            383,815         383,850
==========================  ==============  ==========

The flat hold at FF is now set inside a partition, at an SRAM's write
mask pin (``u_part_sw/.../u_sram/wmask_in[61]``), 6.0 ps as in the
partition's own sign-off.

4. Not checked here
-------------------

The other sign-off checks (DRC, LVS, drop, electrical and the rest) were
not run on this database. They run in the next ``make signoff`` from a
fresh clone.
