.. ==========================================================================
.. place-partition-l2.rst
.. Placed partition at LOSSLESS_TAGS = 2
.. ==========================================================================

place-partition-l2
==================

With ``LOSSLESS_TAGS`` = 2 the first floorplan stopped at its own legality
check::

    Error: floorplan.tcl, 250 floorplan: 1 macro placement problems, first:
    g_lane\[1\].u_record.g_sram\[1\].u_record_sram.u_sram leaves the core

The smaller logic gave a core 165 um tall, while the west column with its
passages needs 165.2 um plus halos. The least height now counts the
passage, and the outline became 91.584 x 171.720 um at 52.8% utilization,
with an aspect of 1.88 (section 5.2 of the specification).

========================  ============  ============
Figure                    L = 4         L = 2
========================  ============  ============
cells after synthesis     34,547        21,789
flops                     3,874         2,906
die (um)                  108.9 x 172.8 91.6 x 171.7
utilization after place   54.8%         54.3%
WNS at SS (ps)            -47.5         +45.6
TNS at SS (ps)            -582          0
SLVT share after place    9.2%          15.1%
========================  ============  ============

The worst path at L = 2 ran from the enable register through the OR gate
to the ``pfc_xoff`` output (+45.6 ps). The interface specifies that output
as registered, so the RTL now registers the next PFC state ORed with the
disabled partition's pause, and the partition was placed again from that
RTL. ``signoff run --early`` passed on the placed database (lock,
placement taps, exceptions, constrained, sdc).

Not checked: hold with a built clock tree, and routing.
