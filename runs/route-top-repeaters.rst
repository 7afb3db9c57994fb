.. ==========================================================================
.. route-top-repeaters.rst
.. Planned channel repeaters on the far row's port paths
.. ==========================================================================

route-top-repeaters
===================

The top of record route-top-aspect did not route on the partition of
record partition-aspect. Its overflow sat on the withheld M6 tracks over
the partitions within 8 um of the spine, at the middle of each row, and
the nets there were the far row's port paths and their repeaters. Counted
by x on the congestion report of the scan database (five congestion
iterations), the overflowing gcells of that run lay almost all in
x = 92 to 100 um and 108 to 120 um, inside the partitions beside the spine
(100.2 to 112.2 um).

Cause
-----

A far-row port path runs from its block pin (x = 72 to 144 um) down M7
over the near partition and the far partition to its port register in
the spine beside the partition pin, 180 to 330 um. The placer's
timing-driven repair buffered these wires on the platform's single wire
value (32 ohm/um), which put 6,661 buffers on the 568 paths. It places
each buffer at the same fraction of its wire, so they stack in the spine
at the middle of each row, and every one costs two jogs on the withheld
M6 tracks between M7 over a partition and the spine. The gcells there
have four such tracks.

Fix
---

``flow/top/top_repeaters.tcl`` removes the repair's buffers from each
far path after global placement, moves the path's port buffer to the
strip row beside its block pin, and inserts exactly one BUFx16f in the
channel at the block pin's x, as the specification plans (section 5.7).
Both nets of each repeater are marked dont-touch, so no later repair
buffers them. The scan stage lifts that mark while it swaps flops, since
odb refuses to reconnect a pin of a dont-touch net.

::

    channel repeaters: 568 far paths, 788 repair buffers removed, 568 port buffers moved to their pins, 568 repeaters, 0 paths without a channel crossing
    [INFO RSZ-0026] Removed 6661 buffers.

The first of these lines counts the buffers that the script named, the
second is the resizer's own running total.

The plan reached this form in three runs, each from placement on the
floorplan and grid of record route-top-aspect, at a placement density of
0.45 and six threads a stage:

- A. The repeater at the x of the path's pin farthest from the channel.
  The held nets were chosen by name, and ``get_nets`` read the brackets
  of bus names as a pattern, so only the repeater's output nets were
  held. Placement repair put two to three buffers back on each
  register-side net, in the spine.
- B. Both nets of each repeater held through the flow object itself.
- C. As B, with the port buffer moved to its block pin first. Placement
  had left some port buffers up to 140 um along the wire (an enqueue
  output of the north-west partition drove its south pin from y = 140
  um), so in A and B some repeaters stood at the spine's x rather than
  under their block pin. This is the committed form.

Results
-------

The figures are compared in the following table with record
route-top-aspect's run at the same density.

=================================  =================  ==========  ==========  ==========
Figure                             route-top-aspect   A           B           C
=================================  =================  ==========  ==========  ==========
placed setup WNS, SS               +8.7               +8.7        +8.7        +8.7
spine use after placement          43.6%              39.4%       .           34.3%
channel use after placement        4.6%               11.2%       .           10.8%
tree stage overflow (5 iter.)      1,556              158         143         10
setup after the tree, SS           +19.6              +20.1       +20.1       +15.9
hold after the tree, FF            +14.2              +11.8       +11.8       +14.5
routing-stage global route         452 after 50       0 after 17  0 after 21  .
=================================  =================  ==========  ==========  ==========

The tree stage of run C read the mean clock arrivals on a fresh global
route as follows (ps)::

    ss   partitions  366.9  clk registers  372.5  axi_clk registers  394.9 ps
    ff   partitions  244.1  clk registers  235.5  axi_clk registers  231.8 ps

Runs A and B went on to the routing stage, where the planned nets were
first released to repair after the global route. In A the driver
strengthening stopped the stage (RSZ-3003) on a planned net that was
still held. Once released, repair buffered 25 (A) and 43 (B) nets at
Steiner points over the partitions, legalization moved those buffers up
to 51.8 um, and setup fell from -0.5 ps at the global route to -133.8 ps
(A, a pool total register of the spine), of which repair won back only
60 ps. The planned nets now stay held through routing, and the driver
strengthening leaves them alone. Runs A and B were stopped there.

Routing and the post-route ECO
------------------------------

Run C's routing stage reached no overflow after its global route (3 min
52 s), met setup and hold after repair (+20.3 and +12.6 ps on the global
route), and its detailed route ended with no violation (16 min 43 s).

::

    Total          3767937        648996           17.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 396253 um
    [INFO DRT-0199]   Number of violations = 0.

The flavour-swap ECO round then left 14 slews over 320 ps at SS (up to
343.9 ps, six on planned nets from a channel repeater to a lane 1 ingress
register, the others on the pool totals and one scan enable buffer) and
7 hold misses at FF (-2.9 ps, AXI4-Lite write data into the register
bridge), and sign-off failed on them. The round now repairs slews from
the extraction with a 5% margin, then setup and hold, with the planned
nets released, and reroutes the whole block. Three forms were tried on
the same routed database:

==================================  ============  ==========  =================
Round                               slew nets     buffers     reroute
==================================  ============  ==========  =================
all, 20% slew margin, incremental   144           155 + hold  34, then 100 left
all, 5% margin, incremental         28            25 + 76     69 after pass 3
all, 5% margin, full (committed)    28            101 in all  0, 27 min
==================================  ============  ==========  =================

The committed round's own report::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted            15.0      0.0     15.8     -2.9     -2.9      0     14     26
  after hold repair            15.0      0.0     25.0     10.0     10.0      0      0      0

  cells added                               101
  cells resized                               3
  nets rerouted                           12427
  router violations                           0

A second round was tried on the result, not kept: it buffered the port
net at its pin and repaired ten nets on the rerouted extraction, but its
incremental reroute ended its second pass with 10 violations.

Sign-off
--------

``make signoff`` ran in a fresh clone with an empty build folder. It
built the partition and the top to detailed route at the commit that
placed the repeaters by the block pin (about 85 minutes), and was
continued at the commit that made the ECO round repair everything and
reroute the whole block, which rebuilt the ECO and final stages and ran
the sign-off command and the own checks (74 min 19 s). The stages before
the ECO have the same inputs at both commits. The routed partition's
views equal those of record partition-aspect to the byte.

::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL anther_mmu (not signed off): 27 passed; failed: ir, record; open: electrical; ...
    fail slew/func/SS: 6 pins over; worst input792/A 0.4048 ns (at most 0.32), u_north_ports/part_ing_desc[344]$_DFF_P_/D 0.3606 ns
    fail drop/VDD: 2.122 % (at most 2), 14.9 mV at u_part_sw (50.112, 89.52)
    fail drop/VSS: 2.1803 % (at most 2), 15.3 mV at u_part_nw (50.112, 260.4)
    FLAT func  SS  setup     14.3 ps  TNS       0.0 ps  enq_desc[16]
    FLAT func  FF  hold      -0.9 ps  TNS      -0.9 ps  u_south_ports/enq_desc[369]$_DFF_P_/D
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...

The record check failed because the figures had moved from those of
run route-top-long; a sign-off run with ``--record`` on the same
databases then wrote them to ``runs/signoff.csv``, and failed on ir and
electrical alone. The make stopped at flat timing, so the target check
was run after it, from the same build:

::

    PASS  clk SS insertion 356 to 483 ps, skew 127 ps, mean 411 ps, +4 ps from the target
    PASS  axi_clk SS insertion 349 to 424 ps, skew 75 ps, mean 388 ps, -20 ps from the target
    PASS  clk FF insertion 250 to 342 ps, skew 92 ps, mean 284 ps, -3 ps from the target
    FAIL  axi_clk FF insertion 206 to 252 ps, skew 46 ps, mean 230 ps, -57 ps from the target, beyond 30.0 ps

The figures of the top against record route-top-long are given in the
following table.

=============================  ===============  ====================
Figure                         route-top-long   this run
=============================  ===============  ====================
partition outline              93.3 x 171.7     100.224 x 158.220
setup at SS (sign-off)         +1.2             +14.3
hold at FF (sign-off)          +4.6             +3.1
slews over 320 ps at SS        148              6
static drop, worst rail        1.42%            2.18%
flat setup at SS               -68.9            +14.3
flat hold at FF                -40.0            -0.9
clk mean arrival from target   +54 (SS)         +4 (SS), -3 (FF)
axi_clk mean from target       +46 (SS)         -20 (SS), -57 (FF)
SLVT share of the top          10.7%            10.3%
=============================  ===============  ====================

The static drop rose while the grid stayed as it was, and its cause was
not traced in this run. The next steps are a port buffer placed at its
block pin for every port path, not only the far row's, which removes the
long port net; a slew repair that reads the full reroute's own
extraction for the planned nets; M7 straps over the partitions at a
pitch under 10.8 um; and the axi_clk tree balanced at FF as well as SS.
