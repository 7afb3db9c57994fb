.. ==========================================================================
.. mutants-first.rst
.. First mutant runs at both levels
.. ==========================================================================

mutants-first
=============

``signoff run --only mutants`` ran at both levels once the bench passed
(4 jobs, 251 s at the top). Both levels met the bars (26 of 30 over all
modules and 14 of 20 in control logic), with survivors left at each.

The survivors at the top were:

===  ===================================================================
No.  Mutant
===  ===================================================================
1    bit 4 of the selected latched ceiling inverted
7    HEADROOM bit 14 inverted in the ceiling latch
25   overflow detection of an admitted group count stuck at 0
30   MIN bit 17 of group 1 stuck at 0
99   AXI reset stuck inactive for the write ready
103  paused term of another group of the same lane stuck at 1
108  core reset stuck inactive for the REL_EMPTY count
===  ===================================================================

At the partition level the survivors included the XON compare of one
group (92) and the ceiling hold select (103). Each needs a better test,
not a change of the design. The bench was extended for them (run
mutants-second).
