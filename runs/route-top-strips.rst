.. ==========================================================================
.. route-top-strips.rst
.. Far-row port registers in the strips, judged at global route
.. ==========================================================================

route-top-strips
================

The first routed top (record route-top-rehearsal) missed setup by up to
111.2 ps on its far-row enqueue outputs and 67.7 ps on its far-row
ingress inputs: the port registers of the far row sat in the spine beside
the partition pins, so the block pin's budget of 400 to 550 ps held about
290 um of wire. This run kept those registers in the edge strips under
their block pins instead, so that the long wire lies on the side with the
partition's budget of 600 ps. The top was rebuilt from its floorplan on
the partition of record partition-ties, eight threads.

=====================================  ==============  ==============
Figure                                 spine (kept)    strips
=====================================  ==============  ==============
placed WNS at SS                       -87.2           +54.8
setup and hold after the tree, SS      +10.8, +38.7    +11.1, +29.4
hold after the tree, FF                +10.1           +13.1
global route iterations to no overflow 18              more than 31
=====================================  ==============  ==============

With the registers in the strips every far-row net ends on a partition
pin, and the short M6 hops into the pins of the south row, 96 to 132 um
from the block's south edge, held most of the overflow (2,478 after five
iterations, all but 120 on M6). Global route was still not clean after 31
iterations and 70 minutes, and was stopped. The spine placement routed
clean in 18 iterations, so it was kept, and its far-row setup is left to
the post-route ECO stage, which took the first routed top from -104.5 ps
to -18.8 ps in a trial on that database.
