# ============================================================================
# anther_partition.sdc
# Partition constraints at 1100 MHz, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, as the top drives it.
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

# The SRAM views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every delay below is the top's share of the 909 ps cycle, counted from the
# mean clock arrival at this partition's registers, to which the top balances
# its port registers. The partition keeps the rest, less uncertainty. The
# shares are those of 1000 MHz scaled with the period.
#
#   group                  top path                              top  partition
#   ing_valid, ing_desc    north port register, spine, pin       545  364
#   ing_ready              pin, spine, north port register       545  364
#   rel_valid, rel_handle  south port register, spine, pin       545  364
#   rel_ready              pin, spine, south port register       545  364
#   enq_*                  pin, spine, south port register       545  364
#   pfc_xoff               pin, spine, north PFC register        545  364
#   pool_free              free-space register, pin              455  454
#   pool_count             pin, pool total input register        455  454
#   cfg_req_*              register bus request register, pin    545  364
#   cfg_rsp_*              pin, register bus response register   545  364
#   rst_n                  reset register, pin                   545  364
#   scan_*                 held by case analysis here            455  454

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress, north
set_input_delay  {*}$outside -max 545 [get_ports {ing_valid[*] ing_desc[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ing_valid[*] ing_desc[*]}]
set_output_delay {*}$outside -max 545 [get_ports {ing_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {ing_ready[*]}]

# PFC, north
set_output_delay {*}$outside -max 545 [get_ports {pfc_xoff[*]}]
set_output_delay {*}$outside -min 0   [get_ports {pfc_xoff[*]}]

# Enqueue, south
set_output_delay {*}$outside -max 545 [get_ports {enq_*}]
set_output_delay {*}$outside -min 0   [get_ports {enq_*}]

# Release, south
set_input_delay  {*}$outside -max 545 [get_ports {rel_valid[*] rel_handle[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rel_valid[*] rel_handle[*]}]
set_output_delay {*}$outside -max 545 [get_ports {rel_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rel_ready[*]}]

# Pool totals, spine centre
set_input_delay  {*}$outside -max 455 [get_ports {pool_free[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pool_free[*]}]
set_output_delay {*}$outside -max 455 [get_ports {pool_count[*]}]
set_output_delay {*}$outside -min 0   [get_ports {pool_count[*]}]

# Register bus
set_input_delay  {*}$outside -max 545 [get_ports {cfg_req_*}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_req_*}]
set_output_delay {*}$outside -max 545 [get_ports {cfg_rsp_*}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_rsp_*}]

# Reset
set_input_delay  {*}$outside -max 545 [get_ports {rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n}]

# Scan
set_input_delay  {*}$outside -max 455 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
