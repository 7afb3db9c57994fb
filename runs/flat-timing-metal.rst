.. ==========================================================================
.. flat-timing-metal.rst
.. Flat timing of the block with the metal-only partition
.. ==========================================================================

flat-timing-metal
=================

The block was timed flat with its four partition instances taken from the
metal-only partition of record late-change-metal (Anther-MMU
Specification, section 8.7). ``make check-flat-timing-metal`` runs the
check of record flat-timing-eco on the netlist and SPEF in
``build/signoff/anther_partition_metal`` and writes to
``build/checks/flat_timing_metal``. The top's netlist and SPEF were those
that the sign-off command wrote for the frozen top in the build of record
signoff-release (``FLAT_SIGNOFF_TOP`` set to that run's folder), since
the change leaves the top as it is. The check printed::

    FLAT TIMING PASS: worst slack in ps func setup 9.1, func SS hold 16.5, shift setup 6948.4,
      shift SS hold 16.5, func FF hold 6.0, shift FF hold 6.0 (inputs routed netlists and extracted parasitics)

Every figure equals the frozen one of record signoff-frozen. The worst
hold at FF (+6.0 ps) is the SRAM write-mask pin inside a partition, as
before the change.

The worst paths into and out of each instance, from the check's boundary
reports (``MODE_CORNER.boundary.rpt``), are given in the following table,
slack in ps.

=======  ==========  ===========  =========  =========  ===========  =========  =========
Mode     Instance    Into, setup  Into,      Into,      Out of,      Out of,    Out of,
                     at SS        hold SS    hold FF    setup at SS  hold SS    hold FF
=======  ==========  ===========  =========  =========  ===========  =========  =========
func     u_part_nw   +312.3       +128.2     +47.6      +355.6       +31.3      +14.4
func     u_part_ne   +239.4       +123.4     +46.3      +360.6       +30.2      +13.4
func     u_part_sw   +500.2       +137.4     +48.4      +347.2       +29.3      +15.8
func     u_part_se   +484.9       +137.2     +51.1      +341.5       +33.3      +15.4
shift    u_part_nw   +7,010.2     +128.2     +47.6      +6,954.4     +31.3      +14.4
shift    u_part_ne   +7,013.9     +123.4     +46.3      +6,948.4     +30.2      +13.4
shift    u_part_sw   +7,139.9     +137.4     +48.4      +7,062.2     +29.3      +15.8
shift    u_part_se   +7,114.8     +137.2     +51.1      +7,057.1     +33.3      +15.4
=======  ==========  ===========  =========  =========  ===========  =========  =========

The least margin out of a partition is the enqueue outputs into
``u_south_ports`` at FF (``u_part_ne/u_enqueue.enq_desc[0]`` to
``u_south_ports/enq_desc[128]``, +13.4 ps), and into a partition the
release valid of ``u_south_ports`` into the record read enable of
``u_part_ne`` at SS (+239.4 ps). The change touches none of these paths.
