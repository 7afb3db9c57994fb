.. ==========================================================================
.. synth-partition-first.rst
.. First synthesis of the partition and the choice of LOSSLESS_TAGS
.. ==========================================================================

synth-partition-first
=====================

The partition was synthesized by the flow (slow corner, ``RVT LVT SLVT``,
empty adder map, flat) at ``LOSSLESS_TAGS`` = 2, 3 and 4 on the RTL of the
same afternoon, each from a copy of the sources with only the package
changed. The command was the partition's synthesis target with
``DESIGN_CONFIG`` pointing at that copy.

The flow's statistics gave these lines (one for each value)::

    21468 7.68E+03 cells        (L = 2)
    28096 8.46E+03 cells        (L = 3)
    34557 9.24E+03 cells        (L = 4)

Each group adds about 6,500 cells, against the 2,400 that the plan
assumed, because every group brings 144 group counters' worth of 18-bit
state, a PFC ceiling for each lossless port group, its threshold
registers, its limit logic and its counter read-back. The value nearest
the planned 24,000 cells is 2, so ``LOSSLESS_TAGS`` was set to 2 in
``anther_pkg``. Nothing was added to or removed from the logic to reach a
size.

==========  ===========  ===========  =========
Value       Cells        Area (um2)   Decision
==========  ===========  ===========  =========
2           21,468       7,679        chosen
3           28,096       8,463
4           34,557       9,243
==========  ===========  ===========  =========

The top's own synthesis with the partitions as macros gave 6,494 cells
and 1,892 flops (run place-top-first), against a planned 14,000. The
specification now carries both measured sizes.

Not checked: the values 5 and 6 were not synthesized.
