.. ==========================================================================
.. signoff-rerun-1.1.rst
.. make signoff of the six released configurations, again
.. ==========================================================================

signoff-rerun-1.1
=================

The metal-only partition's configuration, which every release-1.1 sign-off
reads, changed in one comment (its citation of the ECO bounds now names
section 8.7.3). ``make -j2 signoff THREADS=6`` therefore ran again in a
fresh clone at commit ``771b998`` with an empty build folder, as for run
signoff-release-1.1. No other file that the six configurations read had
changed. The run took 2 h 55 min (10,510 s) and ended with exit status
0. It printed::

    SIGNOFF PASS anther_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS anther_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anther_mmu_metal: 31 passed; not applicable: antenna, rebuilt, faults
    RESET X PASS: rtl: 0 outputs unknown, 314 cycles watched, 12 controls; netlist: 0 outputs unknown, ...
    SCAN SHIFT PASS partition: 4 chains of 730 to 731 flops (2922 flops) shift 64 bits each, with scan_en high
    SCAN SHIFT PASS top: 20 chains of 88 to 731 flops (13586 flops) shift 64 bits each, with scan_en high
    TARGETS PASS partition: SLVT 11.7%, pin sides, clock trees at SS and FF
    TARGETS PASS top: SLVT 10.4%, pin sides, clock trees at SS and FF
    FLAT TIMING PASS: ... func setup 9.1, func SS hold 16.5, shift setup 6948.5, ..., func FF hold 6.0, ...
    FLAT TIMING PASS: ... func setup 9.1, func SS hold 16.5, shift setup 6927.3, ..., func FF hold 6.4, ...
    FLAT TIMING PASS: ... func setup 9.1, func SS hold 16.5, shift setup 6948.4, ..., func FF hold 6.0, ...

Every verdict and figure equals that of run signoff-release-1.1, which
took 3 h 17 min on the same command. ``make handoff`` was not run again,
since no file that it reads for the three released stages had changed.
Later commits add the speed grade's files, include its make rules, and
add its rows to ``runs/signoff.csv``. They change no row and no other
file that the six configurations read.
