.. ==========================================================================
.. gap-1100.rst
.. Released layouts timed at 0.909 ns
.. ==========================================================================

gap-1100
========

Before the speed grade was built, the layouts of release 1.1 were timed at
0.909 ns on the parasitics that their sign-off had extracted, with the
grade's constraints (Anther-MMU Specification, section 9.2). No layout
was built or changed. ``make grade-gap`` runs ``grade_1100/flow/gap_timing.tcl``
in sta at SS three times, on the metal-only partition alone, on the
frozen top alone with the partition's SS timing view (as sign-off times
the top), and flat on the frozen top with four copies of that partition,
and sorts every setup endpoint into a class with
``grade_1100/flow/gap_classes.py``. The inputs were the sign-off folders
and the partition view of run signoff-release-1.1 (``GRADE_GAP_PART``,
``GRADE_GAP_TOP`` and ``GRADE_GAP_VIEW`` set to them).

The partition alone read a worst slack of -76.2 ps and a total of
-8,506 ps over 361 endpoints, the top alone -54.9 ps and -1,022 ps over
52 endpoints, and the flat block -76.2 ps and -34,923 ps over 1,510
endpoints. The classes are given in the following table, slack in ps.

==================  =======  ======  ========  =====  ======  =======  ======
Class               Part.    worst   TNS       Top    worst   Flat     worst
                    failing                    fail.          failing
==================  =======  ======  ========  =====  ======  =======  ======
statistics          14       -76.2   -471.5    .      .       56       -76.2
group limits        82       -67.0   -2,478.8  .      .       328      -67.0
pool totals         .        .       .         42     -54.9   42       -54.9
counter loop        264      -53.2   -5,551.0  .      .       1,056    -53.2
ports               0        +16.0   0         9      -31.5   23       -50.2
spine registers     .        .       .         1      -32.2   1        -32.2
register bus        1        -4.4    -4.4      .      .       4        -4.4
AXI4-Lite           .        .       .         0      +30.6   0        +30.6
channel             .        .       .         0      +174.2  0        +148.4
SRAM reads          0        +195.5  0         .      .       0        +208.4
SRAM writes         0        +346.2  0         .      .       0        +346.2
other               0        +20.1   0         0      +200.1  0        +22.1
==================  =======  ======  ========  =====  ======  =======  ======

The flat run counts the top's port budgets from the mean clock arrival of
every register of both levels, sign-off from the top's own registers, so
its port figures are not sign-off's. The top alone reads the far row's
enqueue outputs at -28.3 ps and its release handle inputs at -31.5 ps.

The worst path of the partition is a statistics counter. Its start is a
scan flop of the smallest size with a slow output, and its carry runs
through R cells that were never repaired, since the path had slack at
1000 MHz::

    u_regs.drop_count[0][10]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)   150.5  361.8
    _28791_/Y (OR5x1_ASAP7_75t_R)                                   134.8  496.6
    ...
    u_regs.drop_count[0][24]$_SDFFCE_PN0P_/D                               1120.2
    data required time                                                     1043.9
    slack (VIOLATED)                                                        -76.2

The worst top paths are the pool totals (a 20-bit ripple of ``MAJx2``
cells, -54.9 ps) and the far row's port paths (registers beside the
partition pins, up to 335 um from the block pins). Channel
paths between the top's registers and the partitions keep +148.4 ps,
SRAM reads +195.5 ps. Hold was not timed here, since the period does not
move it.
