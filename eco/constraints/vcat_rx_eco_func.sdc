# ======================================================================
# vcat_rx_eco_func.sdc   Functional mode constraints of the ECO
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Once the tree is built, a flow sources this file again with
# ::clock_tree_built set. The clocks then propagate, and the port budgets
# below follow the mean arrival at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------
# Scan is off in functional operation: the flip-flops take their data
# inputs and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is free in shift mode, where the change to capture is timed.
set_case_analysis 0 [get_ports scan_en]

# The environment, crossings and resets are those of the base revision.
# Its file is linked beside this one here and copied beside it in the
# ECO's folders, so the mode reads whole from wherever it is read.
source [file join [file dirname [info script]] vcat_rx_common.sdc]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Member stream
set member_inputs [get_ports mbr_*]
set_input_delay {*}$core_clock -max 5.4 $member_inputs
set_input_delay {*}$core_clock -min 0.0 $member_inputs

# GFP streams. The revised top-level floorplan moves the bus from the
# west edge to the south edge, which lengthens the route from its source,
# so the outside budget grows from 4.8 to 6.0 ns.
set gfp_inputs [get_ports gfp_*]
set_input_delay {*}$core_clock -max 6.0 $gfp_inputs
set_input_delay {*}$core_clock -min 0.0 $gfp_inputs

# Output channels. The deframers stand farther out in the revised
# floorplan, so the outside budget of every channel port, ch_ready
# included, grows from 5.4 to 6.6 ns.
set_input_delay  {*}$core_clock -max 6.6 [get_ports ch_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports ch_ready]
set channel_outputs [get_ports {ch_valid* ch_data*}]
set_output_delay {*}$core_clock -max 6.6 $channel_outputs
set_output_delay {*}$core_clock -min 0.0 $channel_outputs

# LCAS status
set lcas_outputs [get_ports lcas_*]
set_output_delay {*}$core_clock -max 4.8 $lcas_outputs
set_output_delay {*}$core_clock -min 0.0 $lcas_outputs

# Register ring
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_outputs

# Scan chains, eight on clk and the ninth on ring_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 4.8 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.8 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$ring_clock -max 4.8 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 4.8 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]
