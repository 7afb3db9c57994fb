.. ==========================================================================
.. partition-ties.rst
.. Own tie cells for the partition's constant outputs
.. ==========================================================================

partition-ties
==============

The top's first sign-off run (record route-top-rehearsal) found four LVS
shorts, each between four lossy PFC pins of one partition. Synthesis
drives all 48 lossy PFC outputs and the four scan outputs of the RTL from
one tie net, which the partition's router joins inside the partition, so
the top reads its separate nets on those pins as shorted.

The placement stage now gives every output port that shares a tie net
with another port a tie cell of its own. The partition was rebuilt from
placement at eight threads, 26 minutes to views, and its routed database
needed no ECO::

                                WNS      TNS  hold SS  hold FF    shift  setup   hold   slew
  routed, extracted            14.8      0.0     14.2      4.2      4.2      0      0      0
  nothing to repair, routed database passed on unchanged

The sign-off run on it then failed on one check::

    FAIL  structure    5 of 7 items passed
        fail drivers: 1 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": pfc_xoff[2]

The shared tie net kept the name ``pfc_xoff[2]`` after every port had
left it, and the written netlist joined it to that port's bit, which
then had two tie cells. The final stage now renames a net that keeps a
port's name without that port. Every other check passed: 26 of 27, with
setup +14.8 ps and hold +2.1 ps at FF.

Three tie cells of the change drive nothing. The scan outputs shared the
tie net too, and the scan stage later takes each of them off its tie cell
for the chain's output buffer.
