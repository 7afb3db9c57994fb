.. ==========================================================================
.. route-top-eco.rst
.. Routed top on the signed-off partition and its post-route ECO
.. ==========================================================================

route-top-eco
=============

The top was rebuilt through detailed route on the partition of record
partition-ties (port registers of the far row in the spine, six threads):
no global-route overflow after 18 iterations, and no detailed-route
violation after 24 minutes. The ECO stage (``flow/top/top_eco.tcl``) then
repaired timing on its own extraction of that database::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted          -198.1  -2722.4     33.7    -11.7    -11.7     73    408    181
  after slew repair           -75.8  -2274.3      9.5    -11.7    -11.7     62    408    101
  after setup repair           -5.5     -5.5      9.5    -11.7    -11.7      1    408    102
  after hold repair            -5.5     -5.5     33.7      5.0      5.0      1      0    102
  after setup touch-up          1.0      0.0     33.7      5.0      5.0      0      0    102

Setup and hold close in the repair, and 102 slew and capacitance misses
remain. The repaired cells were legalised with every unchanged cell
locked (603 cells moved, at most 28.8 um).

Two runs of the stage did not finish:

- With the real partition abstract, the incremental global route stayed
  in maze routing for over 20 minutes and was stopped, for the reason of
  record route-top-model. The stage now swaps in the routing model of the
  partitions for its incremental global route as the routing stage does,
  and that run's incremental global route finished in about 15 minutes.
- That run then stopped at the detailed route with ``DRT-0509
  -bottom_routing_layer is deprecated``. The flags are removed. The
  stage has not been run since.

So the final database, GDS and netlist of the top are those of the routed
database without the ECO, and the top's timing is the routed figure
above (setup -198.1 ps at SS on far-row port paths, hold -11.7 ps at FF).
The ECO's incremental detailed route, its re-extraction and a sign-off
run on its result are the next work.
