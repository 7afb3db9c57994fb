.. ==========================================================================
.. partition-eco.rst
.. Post-route ECO on the routed partition
.. ==========================================================================

partition-eco
=============

The ECO stage (``flow/scripts/eco.tcl``) ran on the routed partition of
record route-partition: repair of slew, setup and hold at SS and FF on
the extracted database, then a full detailed route of the changed design,
eight threads, 16 minutes.

=========================  ========  ========  ========  ========  =====
Step                       WNS SS    TNS SS    Hold SS   Hold FF   Slew
=========================  ========  ========  ========  ========  =====
routed, extracted          -18.0     -21.8     +5.3      +3.9      2
after repair               +5.3      0         +5.5      +5.2      0
rerouted, extracted        +1.0      0         +0.8      +3.9      19
final report               +4.8      0         +14.6     +5.7      19
=========================  ========  ========  ========  ========  =====

Repair touched 34 nets (4 cells added, 8 resized). The router reported no
violation, but the sign-off run on the result found what it had not::

    fail rules/Corner_Spacing/M3: 2082 ...
    fail rule/M2.S.6: 167 of 'Min. corner-to-corner spacing between two M2'
    fail gds/wires: 3 wires, vias or pins of the database are missing from
    the GDS

Setup and hold passed in that run, but routing, DRC and LVS failed, so
the ECO's database is worse than the routed one. The stage destroys every
signal wire before routing again, and the corner-spacing faults point at
the fill, which it removes and inserts again around the route. The final
stage therefore reads the routed database again, and the ECO stage stays
a separate target until its route keeps the untouched wires. The partition
stands as in record route-partition.
