.. ==========================================================================
.. route-top-pins.rst
.. Top pin plan for routability, judged at global route
.. ==========================================================================

route-top-pins
==============

Global route of the top did not converge (record route-top-first), so the
pin plan and the port register placement were reworked and each idea was
judged at global route with five congestion iterations, four threads.

Two findings come before the pin plan. With M7 as the top routing layer
the global router sees about 14% of the M7 tracks and 2% of the M6
tracks over the partitions, and over 95% of the overflow lies on edges of
capacity 0 there. The far pair's buses therefore cannot cross the near
partitions, and everything must pass the 12 um spine, about 560 vertical
tracks against 650 to 750 nets between the rows. A scratch test that
opens M7 (M8 added to the range and blocked over the whole die) shows
the effect. The partition's withheld M6 bands also leave two usable
tracks of four, because their obstruction touches the outer tracks.

=============================================  ==============  ============  ==========
Idea                                           Overflow M2-M7  M7 opened     Placed WNS
=============================================  ==============  ============  ==========
flow as found                                  260,877         100,317       +77.3
pins in a band about the spine, registers      223,689         50,537        -163.3
in the spine
the same with setup repair at placement        224,429         50,685        -64.1
(installed)
far outputs registered beside the near row     257,568         97,533        +75.1
(rejected)
=============================================  ==============  ============  ==========

The installed plan puts each edge's pins in one band on M5 centred on the
spine (37.7 um either side on the north edge, 41.8 um on the south), the
west partitions' pins west of the centre and the east partitions' east of
it, near partition first and each in its own pin order. The 1,136 port
registers that face a partition pin are fixed in the spine beside that
pin.

The top is not routed. Two changes remain before it can be: global route
must see M7 over the partitions, and the partition's abstract must leave
all four tracks of each band open. Placed timing misses by 64 ps on the
far enqueue outputs with the installed plan. The specification still
places the port registers in the strips.
