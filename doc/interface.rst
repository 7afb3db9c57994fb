.. ==========================================================================
.. interface.rst
.. Ports, registers and timing of both levels
.. ==========================================================================

==========================
Anther-MMU Interface
==========================

Anther-MMU admits packet descriptors into the shared buffer of one 32-port
pipe and keeps the buffer accounts that drive priority flow control (PFC).
This document gives what is seen at the ports and registers of the block
top ``anther_mmu`` and of its hardened partition ``anther_partition``.
``L`` stands for the parameter ``LOSSLESS_TAGS`` and ``G`` for ``L + 1``,
the number of priority groups of a port and of pools of a partition.
The built value is ``L = 2`` (``G = 3``), and bit ranges and counts that
depend on L are given for it where a figure is needed.

1. Conventions
==============

1.1 Clocks and cycles
---------------------

Every port other than the AXI4-Lite slave is synchronous to ``clk``. The
AXI4-Lite ports are synchronous to ``axi_clk``, which has twice the period
of ``clk`` and rises with every other rising edge of ``clk``. An edge is a
rising edge of ``clk``. "After edge E" means the value that a register
holds from edge E until edge E+1.

1.2 Handshakes
--------------

At the block's pins every valid/ready pair transfers at an edge where
valid and ready are both high. Ready is driven from a register and never
depends on valid in the same cycle. At the ``clk`` ports a source may
raise, hold or drop valid and change data freely while ready is low. The
AXI4-Lite ports follow AXI4: a valid stays high, with its payload
unchanged, until its transfer.

At a partition's pins the top's port register stands between the block
pin and the partition, so the partition's ready reaches the block pin one
cycle late. ``ing_valid`` and ``rel_valid`` of a partition may be high in
a cycle only if the partition's matching ready was high two cycles before,
and the partition takes every such transfer.

2. Descriptor
=============

A descriptor is 64 bits. The metadata field is passed through unchanged.

The fields are listed in the following table.

========  ============  ======================================================
Bits      Field         Use
========  ============  ======================================================
63:53     handle        record entry of the lane, 0 to 2,047
52:45     length        length in cells, 1 to 255
44:42     tag           priority tag; rewritten on the enqueue output
41:35     egress        egress port, 0 to 127
34:30     ingress       pipe port, 0 to 31
29:0      metadata      passed through
========  ============  ======================================================

Tags 0 to L-1 are lossless and tags L to 7 are lossy. A lane uses only
``ingress[1:0]`` as its local port. The upper bits are carried but not
checked. A descriptor of length 0 is processed like any other and charges
nothing, and its record entry is empty.

3. Block top ``anther_mmu``
===========================

3.1 Ports
---------

Lane ``n`` (0 to 7) is lane ``n mod 2`` of partition ``n / 2``. Partitions
are numbered 0 (``u_part_nw``), 1 (``u_part_ne``), 2 (``u_part_sw``) and
3 (``u_part_se``). Lane 0 of partition p serves pipe ports 8p to 8p+3 and
lane 1 serves 8p+4 to 8p+7. A bus of lanes holds lane n at bits
``[W*n+W-1:W*n]``.

The ports of the block are listed in the following table.

===================  =====  =======  =========================================
Port                 Dir    Clock    Description
===================  =====  =======  =========================================
clk                  in     .        core clock, 1.0 GHz
axi_clk              in     .        register clock, 500 MHz, from clk
rst_n                in     clk      core reset, synchronous, active low
axi_rst_n            in     axi_clk  register reset, synchronous, active low
ing_valid[7:0]       in     clk      descriptor valid, one per lane
ing_desc[511:0]      in     clk      descriptors, 64 bits per lane
ing_ready[7:0]       out    clk      lane can take a descriptor
pfc_xoff[255:0]      out    clk      pause, bit 8*port + priority
enq_valid[7:0]       out    clk      enqueue output valid
enq_admit[7:0]       out    clk      1 admitted, 0 dropped
enq_priority[23:0]   out    clk      egress priority, 3 bits per lane
enq_desc[511:0]      out    clk      descriptor with the rewritten tag
rel_valid[7:0]       in     clk      release valid
rel_handle[87:0]     in     clk      handle to release, 11 bits per lane
rel_ready[7:0]       out    clk      lane can take a release
s_axi_awvalid        in     axi_clk  AXI4-Lite write address
s_axi_awready        out    axi_clk
s_axi_awaddr[15:0]   in     axi_clk
s_axi_awprot[2:0]    in     axi_clk  ignored
s_axi_wvalid         in     axi_clk  AXI4-Lite write data
s_axi_wready         out    axi_clk
s_axi_wdata[31:0]    in     axi_clk
s_axi_wstrb[3:0]     in     axi_clk
s_axi_bvalid         out    axi_clk  AXI4-Lite write response
s_axi_bready         in     axi_clk
s_axi_bresp[1:0]     out    axi_clk  OKAY (0) or SLVERR (2)
s_axi_arvalid        in     axi_clk  AXI4-Lite read address
s_axi_arready        out    axi_clk
s_axi_araddr[15:0]   in     axi_clk
s_axi_arprot[2:0]    in     axi_clk  ignored
s_axi_rvalid         out    axi_clk  AXI4-Lite read data
s_axi_rready         in     axi_clk
s_axi_rdata[31:0]    out    axi_clk
s_axi_rresp[1:0]     out    axi_clk  OKAY (0) or SLVERR (2)
scan_en              in     .        scan shift enable, 0 in func mode
scan_in[19:0]        in     .        scan chain inputs
scan_out[19:0]       out    .        scan chain outputs
===================  =====  =======  =========================================

Scan chains 0 to 15 run through the partitions (four each, partition p
holds chains 4p to 4p+3), chains 16 to 18 through the top's ``clk``
registers and chain 19 through its ``axi_clk`` registers. In the RTL the
scan outputs are driven low and the chains are stitched by the flow.

3.2 Latency
-----------

The fixed latencies at the block's pins, without a stall, are given in the
following table. Edge a is the edge at which a descriptor transfers at the
north pins and edge r the edge at which a release transfers at the south
pins.

==========================================  =========  =======================
Event                                       Edge       Note
==========================================  =========  =======================
descriptor on the enqueue outputs           a + 7      8 register stages
admission decision D                        a + 5      enqueue edge minus 2
charge applied to the counters              a + 5      at D
release applied to the counters             r + 5
PFC change of a counter update at edge E    E + 2      at the pfc_xoff pins
pool counters seen by a decision at D       D - 6      through the spine
==========================================  =========  =======================

These latencies are fixed. A rule-table command delays no descriptor,
because it uses a slot that its lane leaves empty (section 4.3), so the
decision of a descriptor is always made two edges before its enqueue
output appears.

3.3 Reset
---------

``rst_n`` and ``axi_rst_n`` are registered at entry. A reset of one domain
alone has the effects below. Each port that transfers holds its ready low
while the logic behind it is in reset.

Core reset (``rst_n`` low, ``axi_rst_n`` high):

* ``ing_ready`` and ``rel_ready`` go low, and ``enq_valid`` goes low.
* Every counter, PFC state, threshold, pool size and control register of
  the spine and the partitions returns to its reset value. Each partition's
  enable bit returns to 0.
* The rule tables keep their words.
* If ``rst_n`` is low at edge e, ``ing_ready`` and ``rel_ready`` are low
  after edge e+1, so no transfer is made at edge e+2 or later until they
  rise again. The core is in reset after edge e+2 at the latest.
* ``pfc_xoff`` is high on every lossless priority (bits 8*port + t, t < L)
  and low on every lossy priority from then until software sets the
  partition's enable bit.
* After ``rst_n`` returns high, each lane clears its 2,048 record entries
  in 128 cycles. ``ing_ready`` stays low until the clear is done and the
  enable bit is set. ``rel_ready`` rises when the clear is done, without
  waiting for the enable bit, and is high after edge h+132, where h is the
  first edge at which ``rst_n`` is high again.
* The AXI4-Lite slave keeps running. Every access made while the core is
  in reset completes with SLVERR, and a read returns 0. An access already
  issued to the register bus when the registered core reset asserts
  completes at once with SLVERR. An access whose address transfers within
  four ``axi_clk`` cycles after ``rst_n`` returns high may still complete
  with SLVERR, and every later one completes normally.
* Software may set a partition's enable bit only after the queue manager
  has returned or discarded every handle issued before the reset. Until
  then the old packets still occupy the buffer, but the counters no longer
  hold them, and releases of their handles find empty entries.

Register reset (``axi_rst_n`` low, ``rst_n`` high):

* The slave's handshake state takes the reset at every ``axi_clk`` edge at
  which ``axi_rst_n`` is low and, from the entry register, at the next
  ``axi_clk`` edge. After any edge at which ``axi_rst_n`` is sampled low,
  every ready and valid output of the slave is therefore low.
* Any access in progress is abandoned, and no response of an access taken
  before the reset is shown. The core, its registers and the traffic are
  not affected.
* A register bus response that arrives for an abandoned access is
  discarded, because it does not carry the tag of an access being waited
  on.
* The first access after the reset completes normally.

3.4 Address map
---------------

AXI4-Lite addresses are byte addresses. Accesses are 32 bits wide, and
``awaddr[1:0]`` and ``araddr[1:0]`` are ignored. A write whose ``wstrb`` is
not ``4'b1111`` changes nothing and completes with SLVERR. An offset of a
window that names no register is not mapped. An access to an address that
is not mapped completes with SLVERR, and a read returns 0.

The windows are listed in the following table.

=================  ==============================================
Addresses          Window
=================  ==============================================
0x0000 - 0x0FFF    spine registers
0x8000 - 0x8FFF    partition 0 (``u_part_nw``)
0x9000 - 0x9FFF    partition 1 (``u_part_ne``)
0xA000 - 0xAFFF    partition 2 (``u_part_sw``)
0xB000 - 0xBFFF    partition 3 (``u_part_se``)
=================  ==============================================

The slave serves one access at a time. When a write (address and data
both valid) and a read are both waiting at one ``axi_clk`` edge, the write
is taken first, so a read of the same register returns the written value.
``awready`` and ``wready`` rise together, only when ``awvalid`` and
``wvalid`` are both high. A read returns the register as it stood at one
edge between its address transfer and its response.

3.5 Spine registers
-------------------

Pool p is one of 0 to L-1 (lossless) or L (the shared lossy pool). Pool
sizes and free space are 20 bits in cells, and totals 22 bits.

The spine registers are listed in the following table.

=======================  ====  =======  ======================================
Offset                   Type  Reset    Description
=======================  ====  =======  ======================================
0x000 ID                 RO    const    [31:16] 0x414D, [3:0] L
0x008 OVERCOMMIT         W1C   0        [p] set at every edge at which the
                                        total of pool p is above its size
0x010 + 4p POOL_SIZE     RW    0        [19:0] size of pool p in cells
0x040 + 4p POOL_TOTAL    RO    0        [21:0] sum of the four counters
0x060 + 4p POOL_FREE     RO    0        [19:0] shared free space
0x080 + 4p POOL_PEAK     RO    0        [21:0] highest total; a write clears
=======================  ====  =======  ======================================

The spine computes, at every edge, each pool's total as the sum of the
four partitions' full pool counts and its free space as ``POOL_SIZE``
minus the total, clamped at 0. The free space of every pool is returned
to all four partitions. A partition sends only the low 18 bits of each
pool count, and the spine rebuilds the two upper bits from the wraps of
the low bits. Outside a core reset this is exact because a pool count
moves by at most 510 cells an edge (two charges or two releases of 255).
At a core reset a count falls to 0 in one edge; the rebuilt bits are
held at 0 from the edge at which the cleared counts first reach the
spine, so the fall is not taken as a wrap, and every total, ``POOL_PEAK``
and ``OVERCOMMIT`` bit after the reset counts from 0, however short the
reset.

A write to a read-only register that a write does not clear completes
with OKAY and changes nothing. Bits outside the listed fields read as 0
and ignore writes. An event at the edge of a clear is kept: it sets its
``OVERCOMMIT`` bit again after the clear. ``POOL_PEAK`` holds the highest
total after the clearing edge.

4. Partition ``anther_partition``
=================================

4.1 Ports
---------

The partition uses only ``clk``. Lane l of the partition holds bits
``[W*l+W-1:W*l]`` of each lane bus. Local port lp (0 to 7) of the
partition is ``4*l + ingress[1:0]``.

The ports of the partition are listed in the following table.

=======================  =====  ==============================================
Port                     Dir    Description
=======================  =====  ==============================================
clk                      in     core clock
rst_n                    in     core reset from the top, active low
ing_valid[1:0]           in     descriptor valid
ing_desc[127:0]          in     descriptors
ing_ready[1:0]           out    registered
enq_valid[1:0]           out    registered
enq_admit[1:0]           out    registered
enq_priority[5:0]        out    registered
enq_desc[127:0]          out    registered, tag rewritten
rel_valid[1:0]           in     release valid
rel_handle[21:0]         in     handles
rel_ready[1:0]           out    registered
pfc_xoff[63:0]           out    bit 8*lp + priority, registered
pool_count[18*G-1:0]     out    low 18 bits of each pool count, registered
pool_free[20*G-1:0]      in     shared free space, 20 bits each
cfg_req_valid            in     register request, one cycle
cfg_req_write            in     1 write, 0 read
cfg_req_addr[9:0]        in     word address in the partition window
cfg_req_wdata[31:0]      in     write data
cfg_req_tag[3:0]         in     request tag
cfg_rsp_valid            out    response, one cycle, registered
cfg_rsp_err              out    1 for SLVERR
cfg_rsp_rdata[31:0]      out    read data, 0 on a write or an error
cfg_rsp_tag[3:0]         out    tag of the request
scan_en                  in     scan shift enable
scan_in[3:0]             in     scan chain inputs
scan_out[3:0]            out    scan chain outputs, low in the RTL
=======================  =====  ==============================================

The top issues at most one register request to a partition at a time and
waits for its response. The partition answers every request exactly once,
in order, unless it is reset first. While the partition is in reset it
drops requests and sends no response.

4.2 Partition registers
-----------------------

Offsets are byte offsets in the partition's window. Group g is 0 to L-1
for the lossless tags and L for all lossy tags. Thresholds are 20 bits in
cells and apply to group g of all eight local ports.

The partition registers are listed in the following table.

=========================  ====  =====  ======================================
Offset                     Type  Reset  Description
=========================  ====  =====  ======================================
0x000 CTRL                 RW    0      [0] ENABLE. Clearing it closes
                                        ingress and sets PFC on every
                                        lossless priority, as before the
                                        bring-up. Descriptors already
                                        taken are decided and put out, and
                                        releases go on.
0x004 STATUS               RO    0      [0] CLEAR_DONE
0x008 ERROR                W1C   0      [0] PG underflow, [1] PG overflow,
                                        [2] pool underflow, [3] pool overflow
0x00C REL_EMPTY            RO    0      [15:0] lane 0, [31:16] lane 1; a
                                        write clears both
0x010 + 4l DROP_COUNT      RO    0      [31:0] drops of lane l; a write
                                        clears
0x020 + 4l PFC_STATE       RO    .      pfc_xoff bits [32l+31:32l]
0x040 + 16g MIN            RW    0      [19:0] minimum guarantee of group g
0x044 + 16g HEADROOM       RW    0      [19:0] headroom above XOFF
0x048 + 16g XON_OFFSET     RW    0      [19:0] XON below XOFF
0x04C + 16g ALPHA          RW    0      [2:0] shift, alpha = 2^-ALPHA
0x100 RULE_INDEX           RW    0      [8] lane, [7:0] word
0x104 RULE_CMD             WO    .      1 reads the word into RULE_DATA,
                                        2 writes RULE_DATA into the word
0x110 + 4k RULE_DATA       RW    0      bits [32k+31:32k] of the word
0x200 + 4(8lp+g) PG_COUNT  RO    0      [19:0] count of group g of port lp
0x300 + 4p POOL_COUNT      RO    0      [19:0] partition's count of pool p
0x320 + 4g LIMIT           RO    .      [20:0] current XOFF of group g
=========================  ====  =====  ======================================

The counts of REL_EMPTY and DROP_COUNT saturate at full scale. HEADROOM
and XON_OFFSET of the lossy group are stored but have no effect. A
RULE_CMD write completes after the SRAM access, so RULE_DATA holds the
word when the response of a read command arrives. A RULE_CMD value other
than 1 or 2 does nothing. Reads of a write-only register return 0. A
write to a read-only register that a write does not clear completes with
OKAY and changes nothing. Bits outside the listed fields read as 0 and
ignore writes.

An event at the edge of a clear is kept: it sets its ``ERROR`` bit again,
or counts one in ``REL_EMPTY`` or ``DROP_COUNT`` after the clear.

A written threshold, ``POOL_SIZE`` or ``ENABLE`` acts from an edge between
the write's address transfer and six ``clk`` edges after its response is
first valid, and each of its uses (``LIMIT``, XON, the decision, the
ceiling) may switch at its own edge in that window.

4.3 Rule table
--------------

Each lane has one rule table of 256 words of 128 bits. The entry for local
port ``ingress[1:0]``, egress port e and arriving tag t is byte k of word
w, with ``w = {ingress[1:0], e[6:1]}`` and ``k = {e[0], t}``. Byte k is
bits ``[8k+7:8k]`` of the word.

The entry format is given in the following table.

=====  ==========  ===========================================================
Bits   Field       Use
=====  ==========  ===========================================================
0      BOUNCE      the hop breaks up-down order
3:1    PRIORITY    egress priority
7:4    .           stored, no effect
=====  ==========  ===========================================================

A rule-table command takes the lane's SRAM port for one cycle. The lane
holds its ready low for one cycle, and the command uses the SRAM cycle of
the slot so freed, so each command costs one transfer slot at the lane's
ready. For a command that reaches the partition at edge q, ready is low
after edge q+3, the SRAM access is made at edge q+7 and the response
follows after edge q+8. A lookup whose SRAM read comes after the
command's SRAM cycle sees the new word, and one before it sees the old
word.

5. Admission
============

5.1 Tag, priority, group and pool
---------------------------------

For arriving tag t and rule entry (BOUNCE, PRIORITY) the outcome is given
in the following table. A descriptor that arrives on tag L-1 with
BOUNCE = 1 is demoted, and its outcome is given in section 7.

=====================  ================  ============  =========  ==========
Case                   New tag           Priority      Group      Pool
=====================  ================  ============  =========  ==========
t < L-1, BOUNCE = 0    t                 PRIORITY      t          t
t < L-1, BOUNCE = 1    t + 1             t + 1         t          t + 1
t = L-1, BOUNCE = 0    L-1               PRIORITY      L-1        L-1
t >= L                 t                 PRIORITY      L          L
=====================  ================  ============  =========  ==========

The enqueue output carries the new tag in ``enq_desc[44:42]`` and the
priority on ``enq_priority``. Every other field of the descriptor is
passed through.

At the built value L = 2 the cases are as given in the following table.
The row of tag 1 with BOUNCE = 1 is the demotion.

=====  ======  =======  ========  =====  =====
Tag    BOUNCE  New tag  Priority  Group  Pool
=====  ======  =======  ========  =====  =====
0      0       0        PRIORITY  0      0
0      1       1        1         0      1
1      0       1        PRIORITY  1      1
1      1       2        2         1      2
2-7    any     t        PRIORITY  2      2
=====  ======  =======  ========  =====  =====

5.2 Limits
----------

The free space ``F_g`` of group g is the free space of pool L for the
lossy group and of pool L-1 for group L-1. For a lossless group g below
L-1 it is the smaller of the free space of pools g and g + 1, since a
bounce charges pool g + 1. The limit, which is also XOFF for a lossless
group, and XON are::

    LIMIT_g = MIN_g + (F_g >> ALPHA_g)
    XON_g   = max(MIN_g, LIMIT_g - XON_OFFSET_g)

``LIMIT_g`` is 21 bits and the subtraction is signed, so XON never lies
below the minimum guarantee. Every term of XON (``MIN``, ``XON_OFFSET``
and ``MIN`` less ``XON_OFFSET``) is registered together, so XON always
comes from one set of thresholds.

5.3 Decision
------------

The decision of a descriptor of length n for group g of local port lp is
made at edge D from ``C``, the group's count after edge D-1, the PFC state
``P(D)`` and ceiling ``H(D)`` of the group after edge D (section 5.4), and
``LIMIT_g`` computed from the free space of the pool counters after edge
D-6. The descriptor is admitted when any of the following holds:

* ``C + n <= MIN_g``
* group g is lossy and ``C + n <= LIMIT_g``
* group g is lossless, ``P(D) = 0`` and ``C + n <= LIMIT_g + HEADROOM_g``
* group g is lossless, ``P(D) = 1`` and ``C + n <= H(D)``

Otherwise it is dropped. When ``P`` rises at D, ``H(D)`` is
``C + HEADROOM_g``, so the descriptor decided at the rise is admitted when
``n <= HEADROOM_g``. An admitted descriptor adds n to the group's count
and to the partition's count of its pool at edge D. A dropped one changes
no counter. Both lanes decide at the same edge independently, since their
groups differ, and both may charge the same pool in that cycle. A demoted
descriptor is decided by the rules of section 7.3 instead.

5.4 PFC
-------

The PFC state of each lossless group of each local port is updated at
every edge E from the count after E-1 and the limits as they stand for a
decision at E::

    P(E) = 1      if C(E-1) > LIMIT_g
    P(E) = 0      if C(E-1) <= XON_g
    P(E) = P(E-1) otherwise
    H(E) = C(E-1) + HEADROOM_g   when P rises at E, else H(E-1)

``pfc_xoff`` of a partition is the PFC state, ORed on every lossless
priority with the inverse of the enable bit. Bits of lossy priorities are
0. Priority t of local port lp is bit ``8*lp + t``.

5.5 Counters
------------

Counters are 20 bits. At each edge every counter takes the sum of its
charges minus the sum of its releases of that cycle. A group count sees at
most one charge and one release an edge, and a pool count at most two of
each. A result below 0 is set to 0 and sets the underflow bit, and a result
above 1,048,575 is set to 1,048,575 and sets the overflow bit, in ERROR.
The handles bound a port's group count to 2,048 x 255 = 522,240 and a
partition's pool count to 4,096 x 255 = 1,044,480, so the counts never
saturate under legal traffic.

5.6 Shared free space lag and overshoot
---------------------------------------

A decision at edge D uses pool counters from edge D-6, so decisions at six
edges (D-5 to D) by all eight lanes can be made without seeing each
other's charges. Admissions against the dynamic limit can therefore take
a pool total beyond its size by at most 8 x 6 x 255 = 12,240 cells. Cells
admitted under a minimum guarantee or into headroom come on top of that
bound, so pool sizes, minimums and headroom are programmed with that
margin. The free space is clamped at 0, so a total above the
size, or a size lowered below the total, closes the dynamic limits but
never wraps.

6. Records and releases
=======================

Each lane keeps 2,048 record entries of 16 bits, one per handle. An entry
holds the local port ``ingress[1:0]`` in bits 15:14, the group in 13:11,
the pool in 10:8 and the length in 7:0. Length 0 means empty.

* The admission writes the entry of the descriptor's handle, for an
  admitted descriptor with its group, pool and length, and for a dropped
  one with length 0.
* A release reads the entry of its handle and, if the length is not 0,
  subtracts the length from the group count and the pool count at edge
  r+5. A release that finds an empty entry changes no counter and adds one
  to REL_EMPTY.
* A release never clears its entry. The queue manager must release every
  handle, admitted or dropped, exactly once, and a release may transfer
  from the edge after the descriptor's enqueue output appears. A repeated
  release of an admitted handle is not detected and is charged again. A
  release of a dropped handle changes no counter.
* A charge and a release of one counter in one cycle are both applied.
* A release whose record read meets the admission's write of the same
  entry at one edge reads the entry as it was before that write. Only a
  release that the queue manager must not make (one before the enqueue
  output, or a repeated one after the handle was reused) can meet it.
* After a core reset each lane writes every entry empty in 128 cycles
  before ``rel_ready`` rises, so a release of a handle from before the
  reset finds an empty entry.

7. Demotion at the last lossless tag
====================================

7.1 Demotion
------------

A descriptor that arrives on tag L-1 with BOUNCE = 1 in its rule entry is
demoted. It leaves the lossless class and is charged to the shared lossy
pool, but it stays in the priority group it arrived on, because that
group drives PFC upstream. Every rule of sections 1 to 6 that this
section does not replace holds for a demoted descriptor.

7.2 Tag, priority, group and pool
---------------------------------

The outcome of a demoted descriptor, in the terms of section 5.1, is
given in the following table.

=====================  ================  ============  =========  ==========
Case                   New tag           Priority      Group      Pool
=====================  ================  ============  =========  ==========
t = L-1, BOUNCE = 1    L                 L             L-1        L
=====================  ================  ============  =========  ==========

The bounce rule gives every bounced packet the next tag and a priority
equal to it, and L is the first lossy tag, so a demoted packet leaves on
a lossy tag and priority and the next hop accounts it as lossy.

7.3 Decision and charges
------------------------

A demoted descriptor of length n from local port lp is decided at edge D
on group L-1 of lp, from the count ``C`` of that group after edge D-1 and
its PFC state ``P(D)`` and ceiling ``H(D)`` after edge D, as in section
5.3. It is admitted when any of the following holds:

* ``C + n <= MIN_L-1``
* ``P(D) = 0`` and ``C + n <= MIN_L-1 + (F_L >> ALPHA_L) + HEADROOM_L-1``
* ``P(D) = 1`` and ``C + n <= H(D)``

The minimum guarantee, the headroom, the PFC state and the ceiling are
those of group L-1, and only the shared term is taken from the pool that
is charged. ``F_L`` comes from the pool counters after edge D-6, as for
every other decision. An admitted demoted descriptor adds n to the count
of group L-1 of port lp and to the partition's count of pool L at edge D.
A dropped one changes no counter and is counted in DROP_COUNT of its
lane.

``LIMIT_L-1`` and ``XON_L-1`` are computed from pool L-1 alone (section
5.2), so the LIMIT register of group L-1 does not depend on pool L.
Descriptors of group L-1 that are not demoted are decided by section 5.3.

7.4 PFC
-------

A demoted charge raises the count of group L-1 of its port like any other
charge of that group, so it raises, holds and clears the PFC state of
priority L-1 by the rules of section 5.4 (``pfc_xoff`` bit
``8*lp + L-1``). The upstream port is therefore paused for demoted
packets as for the rest of its priority L-1 traffic.

PFC of priority L-1 follows ``LIMIT_L-1`` and ``XON_L-1``, which pool L-1
alone sets, so a full lossy pool never raises it. A demoted descriptor
has left the lossless class, and one that finds no room in the lossy
pool is dropped without a pause (section 7.5).

While ``P = 0`` a demoted descriptor can be admitted with ``C + n`` above
``LIMIT_L-1 + HEADROOM_L-1`` when ``F_L >> ALPHA_L`` exceeds
``F_L-1 >> ALPHA_L-1``. PFC then rises at the next update, and the
ceiling latched at that edge is the count then plus ``HEADROOM_L-1``, so
the headroom above the count at XOFF is never reduced. While ``P = 1``
demoted descriptors are admitted up to the ceiling whatever ``F_L`` is,
and they share the headroom with the other packets of the group.

7.5 Pools
---------

Pool L takes the charges of the lossy groups and of demoted descriptors.
Pool L-1 takes no charge from a bounce at tag L-1. A pool still takes at most one
charge from each lane at an edge (section 5.5).

The outcome when a pool is at its size is given in the following table.

=======================  ==================================================
Pool with ``F = 0``      Outcome
=======================  ==================================================
pool L                   A demoted descriptor is admitted only while
                         ``C + n <= MIN_L-1 + HEADROOM_L-1`` with ``P = 0``,
                         or up to the ceiling with ``P = 1``, and is
                         dropped otherwise without a pause. Packets of
                         group L-1 that are not demoted are not affected.
pool L-1                 XOFF of group L-1 falls to ``MIN_L-1`` and PFC of
                         priority L-1 rises above it. Demoted descriptors
                         are still judged on ``F_L`` until PFC rises.
=======================  ==================================================

The overshoot bound of section 5.6 holds for the dynamic admissions to
pool L, because a demoted admission with ``P = 0`` beyond the minimum
guarantee and the headroom of group L-1 needs ``F_L > 0``. Cells
admitted to group L-1 under its minimum guarantee, into its headroom or
under its ceiling come on top of the bound. With ``F_L = 0`` and
``P = 0`` the count of group L-1 stays at or below
``MIN_L-1 + HEADROOM_L-1``, and the ceiling latched when ``P`` rises is
that count plus ``HEADROOM_L-1``. Pool L must therefore be programmed
with the margin of section 5.6 plus ``MIN_L-1 + 2 * HEADROOM_L-1`` for
every port that can send demoted traffic.

The ceiling limits the count of group L-1 in pools L-1 and L together.
While ``P = 1`` a demoted descriptor can therefore take the place of a
released descriptor of pool L-1, and for a port whose group L-1 holds
cells in pool L-1 when ``P`` rises, the cells of that group in pool L
are bounded only by its ceiling.

7.6 Records and releases
------------------------

The record entry of a demoted descriptor holds the local port
``ingress[1:0]`` in bits 15:14, group L-1 in 13:11, pool L in 10:8 and,
when admitted, the length in 7:0. A dropped demoted descriptor writes the
same entry with length 0. At L = 2 an admitted demoted descriptor from
``ingress[1:0]`` = 3 with length 0x40 writes ``0xCA40``.

A release of that handle subtracts the length from the count of group L-1
of the recorded port and from the partition's count of pool L at edge
r+5, both at the same edge. A release of a demoted packet and a charge of
group L-1 of the same port at one edge are both applied (section 6).
Every other rule of section 6 holds.

7.7 Rule table changed in traffic
---------------------------------

Each descriptor's case is chosen from the rule entry that its own lookup
read. A command that changes BOUNCE of an entry for tag L-1 acts from the
first lookup after the command's SRAM cycle (section 4.3). The resulting
rules are listed below.

* A descriptor whose lookup read BOUNCE = 0 is charged to pool L-1, and
  one whose lookup read BOUNCE = 1 is charged to pool L. Both are charged
  to group L-1 and judged with its minimum guarantee, headroom and PFC
  state. Only the shared term differs.
* A release is applied to the group and pool of the handle's record
  entry, whatever the rule table holds at the release. No count moves
  between pools when an entry changes.
* Packets of one flow can be charged to pools L-1 and L at the same time,
  and each is released from the pool it was charged to. The count of
  group L-1 includes both.
* PRIORITY of an entry for tag L-1 with BOUNCE = 1 has no effect, because
  a demoted descriptor leaves with priority L.

7.8 Timing
----------

A demoted descriptor follows the latencies of section 3.2 and the
handshakes of sections 1.2 and 4.1. It is decided at a+5 and appears on
the enqueue outputs at a+7 with tag and priority L, and its record entry
is written as for any other descriptor. A demoted charge reaches the pool
pins and the spine's free space with the lag of section 5.6.
