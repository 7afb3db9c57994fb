.. ==========================================================================
.. cts-partition.rst
.. Scan stitching, clock tree and global route of the partition
.. ==========================================================================

cts-partition
=============

The partition was rebuilt from the current RTL (``LOSSLESS_TAGS`` = 2,
``pfc_xoff`` and ``enq_admit`` registered with reset) through placement,
scan stitching, the clock tree with its repair, and global route, four
threads, in a build folder of its own.

Scan stitching by location gave four chains of 730 and 731 flops (2,922
in all, spares left out). SDFH drives QN only, so chains 0 and 2, of odd
length, give the pattern inverted at ``scan_out``. The own scan-shift
simulation shifted 64 bits through every chain of an earlier stitched
database and passed.

The SRAM clock pins were disconnected before the tree and hung on the
register tree after it. The clock wires were estimated on M5.

=========================  ========  ========  ========  ========
Step                       WNS SS    TNS SS    Hold SS   Hold FF
=========================  ========  ========  ========  ========
placed (ideal clocks)      +36.0     0         13.8      .
after the tree             -36.8     -319.8    -36.3     -45.8
after setup repair         +12.5     0         -36.3     -45.8
after hold repair          +12.5     0         +16.1     +10.0
after legalisation         +12.5     0         +16.0     +6.8
global route               +5.4      0         .         +4.6
=========================  ========  ========  ========  ========

The register clock latency is 206.5 to 231.9 ps at SS (mean 219.6, skew
25.4 ps) and 114.9 to 139.1 ps at FF (mean 128.7, skew 24.2 ps), inside
the 300 ps budget. The tree has 402 buffers, and hold repair added 1,596
buffers, most on the SRAM inputs and the port inputs with a minimum
delay of 0. SLVT is 11.4% of the cells and utilization 55.0%. Global
route finished without overflow (30.4% of the resources used, 306 mm of
wire).

Detailed route then stopped on pin access at one record SRAM::

    [ERROR DRT-0255] Maze Route cannot find path of net
    g_lane\[1\].u_record.g_sram\[3\].u_record_sram.read_data\[2\] in
    worker of routeBox ( 47880 39900 ) ( 51870 43890 ).

Every failing pin is on the M4 west edge of a record SRAM. That route did
not finish, so the routed database, the GDS and the partition's sign-off
run do not exist yet.
