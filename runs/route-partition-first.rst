.. ==========================================================================
.. route-partition-first.rst
.. First routed partition and its sign-off run
.. ==========================================================================

route-partition-first
=====================

The partition placed at 14:40 (``LOSSLESS_TAGS`` = 2, before
``enq_admit`` gained its reset) was stitched, given its tree, routed and
finished, then judged by ``signoff run signoff/anther_partition.toml``.

Detailed route first stopped on pin access (record cts-partition). Two
floorplan faults caused it. Five SRAMs sat off the M4 track grid, because
their origins were snapped to rows of 0.27 um while their pins repeat on
the M4 pitch of 0.048 um. And 142 M6 pins lay on the track beside a
withheld band, which the router takes as wide metal needing 72 nm of
spacing. The floorplan now snaps SRAM origins to the M4 pitch and keeps
pins off the tracks beside a band. With both fixes the route finished
with no violation, in 18 minutes on four threads.

=====================================  =================  ==============
Figure                                 Value              Check
=====================================  =================  ==============
setup slack at SS                      -28.2 ps (4 ends)  slack: fail
hold slack at FF                       -0.5 ps (1 end)    slack: fail
clock-pin slew at TT                   146 ps (limit 60)  clocks: fail
port skew                              36.8 ps            clocks
data slew over 320 ps                  7 pins, 360 ps     electrical: fail
register clock latency at SS           228 to 308 ps      .
static IR drop                         0.83% (limit 1.0)  ir: pass
power on the workload                  74.9 mW            power: pass
router violations                      0                  routing: pass
die area                               16,024 um2         placement: pass
utilization                            55.2%              .
DRC, LVS                               clean              drc, lvs: pass
=====================================  =================  ==============

Lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, structure, crossings, macros, grid, corners, parasitics,
sdc, constrained and exceptions passed as well. The rtl check failed on
``enq_admit``, whose reset the RTL gained after this netlist was
synthesized, so the layout is older than the RTL. The record check had no
row in ``runs/signoff.csv`` yet.

Extraction took setup from +5.4 ps at global route to -28.2 ps. The worst
paths run from a group count through the PFC state compare into the
``pfc_xoff`` register, an 18-bit compare of about 600 ps after the
count's fanout buffers. The clock-pin slew comes from clock gates that
drive their registers without a buffer, worst the gated branch of a
RULE_DATA register. The flow is being rerun from synthesis on the
current RTL, with a scripted post-route ECO stage and buffered gated
clock branches (record route-partition).
