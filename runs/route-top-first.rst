.. ==========================================================================
.. route-top-first.rst
.. First clock tree and global route of the block top
.. ==========================================================================

route-top-first
===============

The top was taken through scan, the clock tree and global route twice:
once with views of the placed partition (ideal clocks inside it), and
once in a trial with views written from the partition's clock-tree
database, one corner per session, and its abstract with the withheld M6
bands open.

======================================  ==================  ==================
Figure                                  placed views        tree views
======================================  ==================  ==================
WNS at SS after scan                    +28.8               +45.1
setup at SS after the tree (WNS, TNS)   -30.7, -430.8       +11.3, 0
setup at FF                             +155.9              +151.4
hold at SS and FF                       -17.3, +8.6         +32.6, +13.1
insertion at SS: partitions, clk, axi   831, 945, 955       399, 398, 400
clk register spread at SS and FF        .                   49, 41
axi_clk register spread at SS and FF    .                   19, 18
global-route overflow                   320,927             219,945
======================================  ==================  ==================

With placed views the partition's ``clk`` pin carries 2 pF of unbuilt
tree, which the corners scale differently, so that column is not used.
With tree views the top balances its ``clk`` and ``axi_clk`` registers to
the partitions' pin latency plus their insertion within 2 ps at SS.

Global route did not converge in either. The overflow lies over the
partitions (M7 126,451 and M6 46,337 in the trial). About 800 block pins
on each edge are spread over the full width, their port registers sit
under them in 8.64 um strips, and every net then converges on the
spine-facing partition pins, so the strips and the area over the
partitions carry all the horizontal traffic. Taller strips (23 um) gave
189,823 and a changed layer adjustment 195,950, so neither is the cause.
The pin plan is being changed so that each edge's pins lie in a band
about the spine, ordered by partition (run route-top-pins).

Not run: detailed route, fill, GDS and the top's sign-off.
