# ============================================================================
# top_rc.tcl
# Wire resistance and capacitance for the top's estimates
# ============================================================================

# The platform's values come from other designs. On the routed top of run
# route-top-repeaters, scripts/rc_correlation.py fitted each layer's
# capacitance and resistance per micron from the routed wires (DEF) and
# their extraction (SPEF) over 4,203 nets of 10 um and more:
#
#   layer  length um  C fF/um  platform  ratio  R ohm/um  platform  ratio
#   M2          9401   0.1554    0.1845   0.84     51.20     46.23   1.11
#   M3         51195   0.1809    0.1540   1.18     35.25     36.33   0.97
#   M4         12122   0.1199    0.1894   0.63     28.80     20.31   1.42
#   M5         43757   0.2116    0.1716   1.23     21.02     19.30   1.09
#   M6         22848   0.1633    0.1761   0.93     15.88     11.86   1.34
#   M7        207739   0.2104    0.1470   1.43     13.33     12.53   1.06
#
# The extraction read 1.30 times the platform's capacitance on the same
# routed lengths, most of it on M7, where the long buses run side by side
# over the partitions and couple. Clock balancing and repair before routing
# saw the light loads: the clk tree came out about 40 ps later at sign-off
# than the tree stage estimated, and axi_clk, whose tree is short, did not.
#
# M3, M5, M6 and M7 carry 94% of the wire and take the fitted values. M2
# and M4 keep the platform's, since the fit rests on little wire there.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M3 -resistance 3.525E-02 -capacitance 1.809E-01
set_layer_rc -layer M5 -resistance 2.102E-02 -capacitance 2.116E-01
set_layer_rc -layer M6 -resistance 1.588E-02 -capacitance 1.633E-01
set_layer_rc -layer M7 -resistance 1.333E-02 -capacitance 2.104E-01

# Placement estimates use one value for every signal net: the fit weighted
# by the routed length of each layer gives 0.1985 fF/um. The platform's
# resistance (32.3 ohm/um) is kept, above the weighted fit (19.3), so that
# repair does not count on a long net reaching M7.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.985E-01

# The platform gives M8 and M9 no resistance, which stops grid analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
