.. ==========================================================================
.. handoff.rst
.. First hand-off views of the frozen block
.. ==========================================================================

handoff
=======

The hand-off views of stage ``frozen`` were written on 25 December 2026
from the final databases in ``build/anther_partition/final`` (the
partition of record partition-aspect, 100.224 x 158.220 um) and
``build/anther_mmu/final`` (written on 24 December at 22:39, 212.436 x
345.870 um), with the partition views in ``build/anther_partition/views``.

What was run
------------

``make -n -f Makefile -f flow/handoff.mk handoff`` planned the whole top
flow again, from synthesis to the final stage, before the hand-off::

    Prerequisite '.../build/anther_partition/views/anther_partition.lef' is newer than
      target 'build/anther_mmu/orfs/results/asap7/anther_mmu/base/1_2_yosys.v'.
    Must remake target 'build/anther_mmu/orfs/results/asap7/anther_mmu/base/1_2_yosys.v'.

The partition views carry a later date (17:21) than the top's netlist
(13:41), so the dates alone would rebuild the top. ``make handoff`` was
therefore not run. The recipes were first run by hand from a shell
script, with the environment of each rule, in 5 min 15 s. The rules
themselves were then run as ``make -f Makefile -f flow/handoff.mk -o
FILE ... handoff-frozen``, with the eight final databases, GDS files and
partition views that the stage reads marked as old. Its dry run listed
only the hand-off recipes, and it wrote the stage again in 345 s at two
threads. A change that copies the reasons of the timing exceptions into
the SDC header was run the same way (183 s, the four SDC sessions, the
manifest and the check).

Results
-------

The check passed on the stage::

    ok    anther_mmu_ss.lib                         1165711 bytes
    ok    anther_mmu_ss.spef                       25575369 bytes
    ...
    hand-off check: pass, 23 files in build/handoff/frozen

The files are listed in the following table (sizes in bytes).

================  ==========  ==========  ==========================
File              Partition   Block       Corner or mode
================  ==========  ==========  ==========================
GDS               40,988,208  81,773,684  all
abstract LEF      97,114      280,403     all
Liberty           437,552     1,165,711   SS
Liberty           436,918     1,164,109   TT
Liberty           436,591     1,162,518   FF
netlist           4,765,386   1,691,992   all
SPEF (each)       46,909,635  25,575,369  SS, TT, FF, one extraction
SDC               267,122     698,811     func
SDC               282,520     698,855     shift
manifest          5,019       .           one for the whole stage
================  ==========  ==========  ==========================

The partition's abstract written by the partition view script is
identical to the one that the top was built with (``cmp`` in the rule),
and so are its three Liberty views. The three SPEF files of each level
are one extraction with ``rcx_patterns.rules`` and no scaling, and they
equal the final stage's own SPEF of that level but for the date line.
The block GDS, read with KLayout, has one top cell ``anther_mmu`` with
four instances of ``anther_partition``, whose cell holds 401,286
instances. The block abstract has 1,607 pins (1,605 signals, ``VDD`` and
``VSS``) and obstructs M1 to M9 whole.

Each written SDC was read back in a fresh session on the final database
and its extraction (SS and FF), against its original. The figures are
compared in the following table (ps). They rest on the typical-only SRAM
views and the partition timing models, so they are estimates.

===================  ================  ===========  =========  =========
Level and mode       SDC               Setup SS     Hold FF    Hold SS
===================  ================  ===========  =========  =========
block, func          original          +14.5        +3.1       +21.1
block, func          hand-off          +14.5        +3.1       +21.1
block, shift         original          +6,965.1     +3.1       +21.1
block, shift         hand-off          +6,965.1     +3.1       +21.1
partition, func      original          +15.0        +6.0       +20.9
partition, func      hand-off          +15.0        +6.0       +20.9
partition, shift     original          +7,150.2     +6.0       +19.5
partition, shift     hand-off          +7,150.3     +6.0       +19.6
===================  ================  ===========  =========  =========

No endpoint failed in any of the eight sessions, and the hand-off SDC
files read without a warning. The top's final stage reports +4.6 ps setup
at SS on the same database (``6_final.rpt``). That stage reads the SDC
before its extraction, and the difference was not examined further. The 0.1 ps in the partition's shift mode
comes from its reference register: the hand-off SDC names the register
nearest the mean clock arrival at SS, TT and FF, the read-back session
had SS and FF only. Object names of the netlist contain ``$`` (for
example ``count[8]$_SDFF_PN0_``), which the first draft of the check
took for an unresolved variable; the check now looks only outside
braces and comments.

Checks seen to fail
-------------------

The check was run on copies of the stage folder with one fault each::

    FAIL  anther_mmu_tt.spef                   missing
    hand-off check: FAIL, 1 of 23 files in .../check_selftest/missing

    FAIL  anther_partition_ss.lib              nominal voltage is not 0.63 V
    hand-off check: FAIL, 1 of 23 files in .../check_selftest/corner

The second copy held the FF view renamed to the SS library. With its
library name left as ``anther_partition_ff``, the check failed on the
name. The SDC session stopped on a copy of the block SDC with the reason
above its false path removed::

    Error: mode_sdc.tcl, 74 sdc: timing exception without a written reason in
      .../anther_mmu_no_reason.sdc: set_false_path -setup -from [get_ports {scan_in[*]}]

Not run or not checked
----------------------

- ``make handoff`` itself, since it would rebuild the top from synthesis
  on dates alone. From a clean checkout it builds every level first.
- The stage ``eco``: the ECO'd partition has no final database yet, the
  block has not been rebuilt on it, and no rule names its inputs.
- The views were not read by a chip-level flow, and sign-off was not run
  on them. The block's Liberty views were not compared with flat timing
  across both levels.
- The copied GDS files were not checked again for DRC or LVS. They are
  the final stages' files, byte for byte.

Both stages
-----------

``make handoff`` was then run with the stage ``eco`` added, on the top
of run route-top-hold and on the ECO'd partition and block of records
late-change-eco and late-change-block. The first ECO round of that top
and its extraction were marked as old (``-o``), since the flow scripts
had changed after the round was built and the dates alone would have
rebuilt it. Both stages were written at two threads in about 7 minutes
(06:32 to 06:39), and the check passed on each::

    hand-off check: pass, 23 files in build/handoff/frozen
    hand-off check: pass, 23 files in build/handoff/eco

The stage ``frozen`` now holds the top with the four hold cells of run
route-top-hold. The stage ``eco`` holds the ECO'd partition
(``build/eco_partition``) and the frozen top written again with its views
(``build/eco_mmu``), each with the same 23 files as the frozen stage. The
partition's LEF of the stage ``eco`` equals the one the block read. The
views of either stage were not read by a chip-level flow.

For release 1.1 the target writes a third stage, ``metal``, from the
metal-only partition and the frozen top written again with its views
(``build/metal_mmu``). In the clean clone of record signoff-release-1.1
``make -j3 handoff`` wrote all three stages in 303 s after ``make
signoff``, and the check passed on each (23 files a stage).


For the 1100 MHz grade the target writes a fourth stage, ``1100``, from
the grade's partition and top (``build/anther_partition_1100`` and
``build/anther_mmu_1100``), with the grade tree's view script and
constraints. ``make -j2 handoff-1100`` on the development build of
records partition-1100 and top-1100 wrote the stage in 167 s, and the
check printed::

    hand-off check: pass, 23 files in build/handoff/1100

In the clone of record signoff-release-1.2, ``make -j2 handoff-1100``
wrote the stage in 161 s and the check passed (23 files). ``make
handoff`` with all four stages was not run in a clean clone.
