.. ==========================================================================
.. top-1100.rst
.. Block top of the speed grade, synthesis to sign-off
.. ==========================================================================

top-1100
========

The top of the 1100 MHz grade was built on the views of the partition of
run partition-1100 with ``make grade-top``, six threads, on the frozen
block outline and pins (Anther-MMU Specification, section 9). Synthesis
gave the same 6,484 cells as at 1.0 GHz. Each stage read as follows,
slack at SS in ps.

==================  =======  ======  ========  ========  ========  =========
Stage               WNS      TNS     Hold SS   Hold FF   Overflow  Router
==================  =======  ======  ========  ========  ========  =========
placement           -37.1    -196.0  .         .         .         .
clock tree          +11.6    0       +26.5     +14.0     .         .
global route        -13.3    .       +12.1     .         0         .
first ECO round     -15.5    -68.7   +11.8     +7.1      .         1
second ECO round    -1.5     -1.8    +12.5     +12.0     .         0
third ECO round     +9.3     0       +12.5     +12.0     .         0
final               +9.3     0       +12.4     +8.6      .         0
==================  =======  ======  ========  ========  ========  =========

The clock tree and global route figures are on placement parasitics and
on the global route. Each ECO round's first line is the extraction of the
database it starts from, and the table gives the figures after its
repairs.

Placement left 15 failing endpoints: two partition scan outputs through
the top in the functional mode (-37.1 and -36.7 ps) and the far row's
enqueue outputs (-23.6 ps), within 5% of the period. After the tree and
global route only the pool totals' free space failed. The first round
repaired to +6.7 ps and rerouted the whole block. Its detailed route took
62 minutes, against 32 at 1.0 GHz, and ended with one M7 short between
two nets in the spine (117.3, 136 um), which the second round rerouted
clean. The full reroute left two endpoints at -1.5 and -0.3 ps, both
``u_pool_totals/g_pool[0].free_q`` bits launched from
``u_spine_regs/g_size[0].size_q[1]``. The path is a 20-bit carry chain of
``MAJx2`` and ``MAJx3`` cells, SL throughout, so the second round's
flavour swaps could not move it.

Two repairs by the resizer in a third round, on sizes and pin swaps,
stopped with segmentation faults in the global router
(``grt::GlobalRouter::getPinGridPositions`` from a buffer move, and
``grt::GlobalRouter::addDirtyNet`` from a pin swap), before any change.
The third round therefore swaps flavours alone and keeps every wire
(``ECO_REPAIR=skew``). The launching register of each path under 10 ps
took its L twin, and the clock buffers of the capturing registers their R
twins, from the leaf up to three levels, each kept only where the worst
setup improved and the worst hold in both modes did not fall::

    launch register u_spine_regs/g_size[0].size_q[1]$_DFF_P_: SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
    capture clock level 1 clkbuf_leaf_129_clk_registers_regs: BUFx8 L to R kept, setup -1.1 to 0.7 ps
    capture clock level 1 clkbuf_leaf_139_clk_registers_regs: BUFx8 L to R taken back, hold 12.0 to 10.4 ps
    capture clock level 2 clkbuf_4_1__f_clk_registers_regs: BUFx12f L to R kept, setup 0.7 to 2.8 ps
    capture clock level 2 clkbuf_4_0__f_clk_registers_regs: BUFx12f L to R kept, setup 2.8 to 3.4 ps
    capture clock level 2 clkbuf_4_3__f_clk_registers_regs: BUFx12f L to R kept, setup 3.4 to 9.3 ps
    capture clock level 3 clkbuf_3_0_0_clk_registers_regs: BUFx12f L to R taken back, hold 12.0 to 8.6 ps

Five cells changed flavour, and no cell, net or wire changed otherwise.
Four clock buffers are now R, against the L that section 7.1 gives
clock buffers. The final stage read +9.3 ps of setup at SS and +8.6 ps
of hold at FF.
