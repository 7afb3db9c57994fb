.. ==========================================================================
.. mutants-second.rst
.. Mutant runs after the bench was extended for the survivors
.. ==========================================================================

mutants-second
==============

The bench was extended for the survivors of run mutants-first, without a
change of the design:

* ``+test=pfc`` fills the groups of every lane one after another with no
  free space, so earlier groups stay paused while later ones run on the
  dynamic limit, and probes each latched ceiling one cell above (dropped)
  and exactly at it (admitted). It also sets a minimum of 133,072 cells,
  with bit 17 set, and fills every group under it.
* ``+test=boundary`` overflows a group count through each lane's own
  admissions and saturates the last lossless pool from both lanes and from
  each alone.
* ``+test=axi_reset`` resets the slave while its write ready is high and
  checks that every ready and valid output is low after each edge that is
  still in reset.
* ``+test=registers`` writes a distinct value to every read-write register
  and reads each back after the next is written.
* ``+test=core_reset`` reads REL_EMPTY after each core reset.
* ``+test=rule_access`` now judges only rule words that it has written,
  since an SRAM holds random contents at power-up.

=========  ==============  ==============  ==========================
Level      All mutants     Control         Survivors
=========  ==============  ==============  ==========================
top        30 of 30        19 of 20        108
partition  29 of 30        20 of 20        8 (one proved equivalent)
=========  ==============  ==============  ==========================

Coverage of the nine runs is 99.66% of lines and 98.93% of branches. All
runs take 2.1 s of simulation together.

Two survivors remain, each listed as a weakness of the bench:

* Top 108 (the core reset does not clear REL_EMPTY) shows only while the
  core is in reset, when every register access completes with SLVERR and
  reads 0. The first access that completes normally, 13 cycles after
  ``rst_n`` rises, already reads 0, so no access that the interface
  allows can see it.
* Partition 8 (the write clock of one record SRAM inverted) writes half a
  cycle early. It shows only when a release reads an entry at the edge at
  which the admission writes it, which needs a release that the queue
  manager must not make.

Not checked: the mutant runs used the RTL before ``pfc_xoff`` became a
register output. The bench passes all nine runs on the new RTL, and the
mutant runs are repeated by CI.
