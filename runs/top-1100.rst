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

The sign-off command ran on this top with ``--record`` (the partition's
report from its own ``--record`` run, run partition-1100) and printed::

    SIGNOFF PASS anther_mmu_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check found the block's outline, pins and pin order equal to
the frozen block's. Setup is +9.3 ps at SS and hold +11.0 ps at SS and
+8.6 ps at FF. Power on the workload is 335.83 mW (305.79 mW at 1.0 GHz),
and the static drop 1.093% on VDD and 0.843% on VSS. The run from the
grade tree passed the bench (16 runs, with the demotion test) and gate
simulation (24 runs) at 0.909 ns. The own checks on the development build
printed::

    FLAT TIMING PASS: worst slack in ps func setup 9.3, func SS hold 11.0, shift setup 6965.0,
      shift SS hold 11.0, func FF hold 5.4, shift FF hold 5.4 (inputs routed netlists and extracted parasitics)
    TARGETS PASS partition: SLVT 10.5%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 12.9%, pin sides, clock trees at SS and FF
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...

The worst paths into and out of each instance, from flat timing's
boundary reports at SS, are given in the following table, setup slack in
ps.

==========  =========================================================  =========
Instance    Worst path into, and out of, the instance                  Slack
==========  =========================================================  =========
u_part_nw   ``u_reg_bridge/cfg_req_addr[1]`` to ``request_address``    +257.5
            ``cfg_rsp_tag[0]`` to ``u_reg_bridge/ack_toggle``          +272.8
u_part_ne   ``u_south_ports/part_rel_valid[2]`` to ``read_enable``     +165.0
            ``cfg_rsp_tag[0]`` to ``u_reg_bridge/ack_rdata[31]``       +294.2
u_part_sw   ``u_south_ports/part_rel_valid[5]`` to ``read_enable``     +390.1
            ``pfc_xoff[41]`` to the ``u_north_ports`` PFC register     +267.7
u_part_se   ``u_south_ports/part_rel_valid[7]`` to ``read_enable``     +348.1
            ``pfc_xoff[41]`` to the ``u_north_ports`` PFC register     +224.3
==========  =========================================================  =========

Setup at SS and hold at SS and FF into and out of each instance, in both
modes, are given in the following table, slack in ps.

=====  ==========  ===========  =========  =========  ===========  =========  =========
Mode   Instance    Into, setup  Into,      Into,      Out of,      Out of,    Out of,
                   at SS        hold SS    hold FF    setup at SS  hold SS    hold FF
=====  ==========  ===========  =========  =========  ===========  =========  =========
func   u_part_nw   +257.4       +136.4     +50.7      +272.8       +24.8      +9.8
func   u_part_ne   +165.0       +134.6     +48.6      +294.2       +32.4      +15.1
func   u_part_sw   +390.1       +131.5     +51.4      +267.7       +24.2      +12.8
func   u_part_se   +348.1       +136.8     +50.3      +224.3       +28.5      +15.1
shift  u_part_nw   +6,991.2     +136.4     +50.7      +6,965.0     +24.8      +9.8
shift  u_part_ne   +6,976.0     +134.6     +48.6      +6,980.7     +32.4      +15.1
shift  u_part_sw   +7,119.8     +131.5     +51.4      +7,082.0     +24.2      +12.8
shift  u_part_se   +7,130.1     +136.8     +50.3      +7,090.1     +28.5      +15.1
=====  ==========  ===========  =========  =========  ===========  =========  =========

The least margin out of a partition is hold at FF out of ``u_part_nw``
(+9.8 ps). The worst flat hold (+5.4 ps at FF) is the write data of a
rule SRAM inside ``u_part_sw``, from the register bus's rule data.

These figures are the development build's. The grade's release run is
recorded apart.
