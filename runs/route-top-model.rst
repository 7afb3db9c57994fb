.. ==========================================================================
.. route-top-model.rst
.. Global-route model of the partitions at the top
.. ==========================================================================

route-top-model
===============

The top's global route had not converged in any earlier run (records
route-top-first and route-top-pins). This run looked for the cause in the
router's capacity model, on the top rebuilt through the clock tree from
the partition views of record route-partition, with short global routes
of two or five congestion iterations at three or four threads.

Cause
-----

With M7 as the top routing layer the router reported these resources
before and after its adjustments::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal     245200        166984          31.90%
    M7         Vertical       550649        376890          31.56%

The whole block has about 2.0 million M6 and M7 edge tracks at the 0.57 um
gcell, and the area outside the partitions about 13% of that, so the
router saw no M6 and about a sixth of M7 over the partitions. Over 95% of
the overflow lay on gcell edges of capacity 0 over the partitions, within
30 um of the spine. The partition abstract obstructs M6 in 224 strips
between the withheld bands, every 0.768 um, and nothing above M6. The
router blocks every gcell that such a strip touches, and every gcell row
of 0.57 um touches one, on M6 and on M7 above it. A copy of the abstract
without the M6 strips raised the M7 resources to 1,791,166, the full
layer less the top's straps.

Fix
---

Global route now runs on that copy of the abstract, written at run time
under another cell name, with a renamed copy of each timing view, and
swapped in for the first global route only. Even in the copy the router
loses M6 gcells over the partitions to their signal pins and supply
straps: it counted 853,616 M6 resources, of which about 230,000 lie
outside the partitions, so about 620,000, or 35% of the partitions' M6
tracks, remain over them, against the third that the bands hold. M6 and
M7 therefore get no derate, and M2 to M5 keep 0.25. The real abstract is
swapped back before repair, incremental routing and the detailed route,
which keep to the bands.

The ideas were judged as in the following table (overflow after the
iterations given, M2 to M7 with M1 for pin access).

=================================================  ==========  ========  ========
Idea                                               Iterations  Overflow  M6 / M7
=================================================  ==========  ========  ========
as found (derate 0.25 on M2 to M7)                 2           225,950   22,577 / 168,142
M8 added to the range under a full obstruction     5           55,473    32,666 / 15,542
the same, no derate on M6 and M7                   5           30,151    23,775 / 3,526
the same, pool totals, bridge and spine registers  5           92,000    65,328 / 15,758
moved into the channel (rejected)
abstract copy without M6 strips, M6 derate 0.5     5           1,650     1,468 / 9
the same without M8                                5           1,581     1,449 / 4
the same, M6 derate 0.67                           5           6,039     4,531 / 18
the same, no M6 derate (installed)                 50          0         0 / 0
=================================================  ==========  ========  ========

M8 is not needed once the copy is used, so it stays out of the range.
The installed setting reached no overflow after 18 iterations, in 7
minutes.
Moving the channel logic doubled the horizontal wiring and was dropped.

Not checked here: whether the detailed router finds the band tracks
inside every guide over a partition, which the full route shows.
