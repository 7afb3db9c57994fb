.. ==========================================================================
.. route-partition.rst
.. Partition from the current RTL to GDS and its sign-off run
.. ==========================================================================

route-partition
===============

The partition was rebuilt from synthesis on the current RTL with the
floorplan fixes of record route-partition-first, through scan, the clock
tree, global and detailed route, final and views, eight threads
(``make partition-final partition-views``). It was then judged by
``signoff run signoff/anther_partition.toml --record``.

=====================================  ==================  ===============
Figure                                 Value               Check
=====================================  ==================  ===============
setup slack at SS                      -18.0 ps (4 ends)   slack: fail
hold slack at SS and FF                +13.7, +3.9 ps      slack
data slew over 320 ps                  2 pins, 323.6 ps    electrical: fail
static drop on VSS                     1.010% (limit 1.0)  ir: fail
static drop on VDD                     within 1.0%         ir
register clock latency at SS           212 to 256 ps       clocks: pass
clock skew at SS, TT, FF               43.8, 41.3, 39.6    .
die                                    93.312 x 171.720    placement: pass
utilization at the floorplan           52.1%               .
SLVT share of cells                    11.4%               own check
cells after synthesis                  22,195              size: pass
=====================================  ==================  ===============

Twenty-four checks passed, among them DRC, LVS, routing, equivalence,
rtl, gate-level simulation, bench, coverage, mutants, crossings and the
clock checks. Detailed route took about 15 minutes on eight threads and
finished with no violation. The sign-off run took about seven minutes.

The setup misses are the paths from a group count through the PFC state
compare into the state register::

    fail setup/func/SS: -0.018007 ns, ...u_pg_counters.pg_count[2]/QN to
    ...u_pfc_state.pfc[0]/D; 4 of 7259 endpoints miss

The two slews are on data pins that repair left 1 to 4 ps over the
limit. The VSS drop of 1.010% peaks at a clock buffer in the south half,
with the supply fed over the 31 M6 pin shapes of each rail. The ECO stage
on the routed database repairs the first two (record partition-eco); the
drop needs a denser grid at the partition's M5 and M6 straps.
