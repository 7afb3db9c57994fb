.. ==========================================================================
.. bench-core-reset.rst
.. Group counts that survived a core reset
.. ==========================================================================

bench-core-reset
================

The first run of the testbench on the complete RTL passed eight of nine
runs. ``+test=core_reset`` failed with 277 check failures. After a core
reset in mid-traffic, and after the record clear, some group counts read
their values from before the reset::

    PG_COUNT of partition 0 port 7 group 4 reads 3058 at cycle 9719,
    expected 0 (address 0x82F0)

Pool counts read 0, and the spread changed with the seed, lossless
groups included. The counter itself resets, but the registers that
forward the count of the next charged and released group do not. After
the reset the release slot is idle, yet its stale entry still names a
group, and the idle slot writes the forwarded count back into that
counter, which restores the old value.

Both forwarded count registers are now reset with the counters. The
core_reset run then passed on seeds 1 to 3, and all nine runs passed under
``signoff run --only lock,design,bench`` at both levels.
