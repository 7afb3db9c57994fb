# ============================================================================
# anther_mmu.sdc
# Block top constraints at 1100 MHz, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axi_clk is divided from clk outside the block and rises with every other
# edge of clk, so both are created at their ports with one origin and timed
# against each other.
create_clock -name clk     -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name axi_clk -period 1818 -waveform {0 909}  [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Flat timing of both levels names the reference register of each clock in
# port_reference. There the partitions' registers and SRAMs would otherwise
# move the mean arrival away from the one measured on the top with the
# partitions' timing models.
if {[info exists ::port_reference(clk)]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
} else {
  set outside [at_mean_arrival clk]
}
if {[info exists ::port_reference(axi_clk)]} {
  set outside_axi [list -clock axi_clk -reference_pin [get_pins $::port_reference(axi_clk)]]
} else {
  set outside_axi [at_mean_arrival axi_clk]
}

# Ingress, north edge
set_input_delay  {*}$outside -max 364 [get_ports {ing_valid[*] ing_desc[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ing_valid[*] ing_desc[*]}]
set_output_delay {*}$outside -max 364 [get_ports {ing_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {ing_ready[*]}]

# PFC, north edge
set_output_delay {*}$outside -max 455 [get_ports {pfc_xoff[*]}]
set_output_delay {*}$outside -min 0   [get_ports {pfc_xoff[*]}]

# Enqueue, south edge
set_output_delay {*}$outside -max 409 [get_ports {enq_*}]
set_output_delay {*}$outside -min 0   [get_ports {enq_*}]

# Release, south edge
set_input_delay  {*}$outside -max 500 [get_ports {rel_valid[*] rel_handle[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rel_valid[*] rel_handle[*]}]
set_output_delay {*}$outside -max 500 [get_ports {rel_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rel_ready[*]}]

# AXI4-Lite, south edge
set axi_inputs  [get_ports {s_axi_*} -filter {direction == input}]
set axi_outputs [get_ports {s_axi_*} -filter {direction == output}]
set_input_delay  {*}$outside_axi -max 727 $axi_inputs
set_input_delay  {*}$outside_axi -min 0   $axi_inputs
set_output_delay {*}$outside_axi -max 727 $axi_outputs
set_output_delay {*}$outside_axi -min 0   $axi_outputs

# Resets
set_input_delay  {*}$outside     -max 455 [get_ports {rst_n}]
set_input_delay  {*}$outside     -min 0   [get_ports {rst_n}]
set_input_delay  {*}$outside_axi -max 455 [get_ports {axi_rst_n}]
set_input_delay  {*}$outside_axi -min 0   [get_ports {axi_rst_n}]

# Scan, chain 19 on the axi_clk registers
set scan_inputs  [get_ports {scan_en scan_in[*]} -filter {name != scan_in[19]}]
set scan_outputs [get_ports {scan_out[*]} -filter {name != scan_out[19]}]
set_input_delay  {*}$outside     -max 455 $scan_inputs
set_input_delay  {*}$outside     -min 0   $scan_inputs
set_output_delay {*}$outside     -max 455 $scan_outputs
set_output_delay {*}$outside     -min 0   $scan_outputs
set_input_delay  {*}$outside_axi -max 455 [get_ports {scan_in[19]}]
set_input_delay  {*}$outside_axi -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$outside_axi -max 455 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_axi -min 0   [get_ports {scan_out[19]}]

# In this mode scan_en is held at 0, so every scan flop loads its D input and
# no value on a scan input reaches a register. The kit's scan flops carry an
# SI setup check with no condition on SE, so the path from each scan input to
# its chain's first flop is timed anyway, up to 330 um from the south edge to
# the north partitions' chain heads. Its setup is therefore not timed in this
# mode; the shift mode times it against the scan budget of 2.5 ns, and its
# hold stays timed here. The bench drives every scan input with a new
# pseudo-random value on every clock cycle of every functional test, on the
# RTL and on the netlists, and every output is compared with the model.
set_false_path -setup -from [get_ports {scan_in[*]}]
