.. ==========================================================================
.. route-top-rehearsal.rst
.. First routed top and its first sign-off run
.. ==========================================================================

route-top-rehearsal
===================

With the global-route model of record route-top-model, the top was taken
from its clock tree through detailed route, fill, GDS and extraction, six
threads, on the partition views of record route-partition. The sign-off
run left out drc and the function checks, which do not depend on the
layout.

The detailed router reached no violation in 33 minutes::

    [INFO DRT-0199]   Number of violations = 11416.
    [INFO DRT-0199]   Number of violations = 902.
    ...
    [INFO DRT-0199]   Number of violations = 0.

M7 carried 215,255 um of the 450,785 um of signal wire. The first fill
stopped on ``No fillers found for SLVTN``, because only RVT fillers were
given, so the stage now gives fillers of each threshold voltage and keeps
the routed database before fill.

Sign-off passed placement, macros, grid, routing, antenna, corners, sdc,
constrained, exceptions and clocks (each then failed only on its stale
pending row). It failed on the following, each with its cause and fix.

=================================  =========================================  ==========================================
Finding                            Cause                                      Fix
=================================  =========================================  ==========================================
equiv, structure, crossings,       the final netlist has a cell and a net     the split buffer's output net is renamed
power, ir: Yosys stops on          both named ``clk_split``
``clk_split``
parasitics: ``clk_split`` has      the same clash in the SPEF                 the same
partial parasitics
hold: -38.2 ps at FF on 641        partition outputs to the near port         the partition clock arrival read short
endpoints                          registers, behind the clk_split net        with the split net's parasitics partial
                                   read without its parasitics
setup: -111.2 ps on enq_desc[61],  far-row port registers in the spine, so    far-row port registers kept in the
-67.7 ps on ing_desc[492];         the block pin's 400 to 550 ps budget held  strips; placed WNS -62.9 to +73.7 ps
187 slews up to 598 ps             about 290 um of wire
lvs: 4 shorts, each of four        the partition drives its 48 lossy PFC      each constant partition output gets its
lossy PFC pins of one partition    outputs from one tie net, joined inside    own tie cell
                                   the partition's layout
=================================  =========================================  ==========================================

Figures of this run (sign-off's extraction): setup -111.2 ps at SS,
hold -38.2 ps at FF, 11,096 timed endpoints, 449,550 um of wire, cell
area 1,757.3 um2.

Not run here: drc, gatesim, bench, coverage, mutants, rtl, levels and
record.
