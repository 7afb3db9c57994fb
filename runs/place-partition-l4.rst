.. ==========================================================================
.. place-partition-l4.rst
.. Placed partition at LOSSLESS_TAGS = 4 and the floorplan changes it led to
.. ==========================================================================

place-partition-l4
==================

The partition was taken through floorplan, scan swap, power grid and
placement four times at ``LOSSLESS_TAGS`` = 4 while the RTL was being
completed. Placement did no timing repair, so the figures show the RTL
and the floorplan.

=====================================  ===========  ===========  =========
Run                                    WNS (ps)     TNS (ps)     Failing
=====================================  ===========  ===========  =========
first RTL                              -40.3        -2,156       168
RTL of 13:38                           +22.5        0            0
RTL of 13:47                           -47.5        -582         27
RTL of 13:47, west-column passages     -30.1        -152         24
=====================================  ===========  ===========  =========

The worst path of the first run ran from the ALPHA register through the
three-step shift of the free space and the 21-bit sum into the XON
register. The stage-6 loop itself ended 33 ps short at the group
counters. At 13:47 the worst path started at the arriving tag bit of
lane 1, crossed about 100 ps of wire to the group decode, and selected MIN
and HEADROOM for the three-operand sum into ``s5_dynamic_base``::

    Startpoint: g_lane[1].u_lookup.s4_desc[42]
    Endpoint:   u_admission.g_lane[1].u_lane.s5_dynamic_base[18]
    slack (VIOLATED)                        -47.5

A trial global route (clock nets left out) overflowed by 783 with a 10 um
corridor under the lane 0 rule SRAM. Passages of 4 um between the west
column's record SRAMs, through which wires to the middle column pass below
M6, brought it to 524. Both stay in the floorplan. The remaining overflow
sat at the mouth of the west column's lane 1 channel.

``LOSSLESS_TAGS`` was then set to 2 (run synth-partition-first), which
made these databases obsolete. Not checked: no database of this value was
routed.
