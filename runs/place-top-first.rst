.. ==========================================================================
.. place-top-first.rst
.. First placed block top
.. ==========================================================================

place-top-first
===============

The top was synthesized with the four partitions as macros from the views
of a placed partition (``LOSSLESS_TAGS`` = 4, one corner a session), then
floorplanned with the partitions mirrored about a 11.988 um spine and a
11.904 um channel, and placed. The block was 229.716 x 375.030 um.

The first placement was not timing driven and missed by 144 ps. The worst
paths were the PFC output registers of the far pair, all reset from one
register that synthesis had merged from the kept copies, which fanned out
across the block::

    slack (VIOLATED)                       -144.3

Timing-driven global placement took the top to +77.6 ps with TNS 0. The
worst path left is the four-way 18-bit pool sum into ``total_q``. Hold on
ideal clocks missed by 0.9 ps at the input port registers, which the tree
stage repairs.

=====================================  ===========  ===========
Figure                                 untimed      timed
=====================================  ===========  ===========
WNS at SS (ps)                         -144.3       +77.6
TNS at SS (ps)                         -1,448.9     0
top cells after placement              .            9,967
SLVT share of the top's cells          .            9.9%
=====================================  ===========  ===========

The reset copies are now each a module of their own, which synthesis
keeps apart. Not checked: the top has not been placed again at
``LOSSLESS_TAGS`` = 2 with those copies, and no tree was built.
