# ======================================================================
# vcat_rx_eco_shift.sdc   Scan shift mode constraints of the ECO
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period 50.0 [get_ports clk]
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
# The tester holds scan_mode high for the whole test, which hands the raw
# reset ports to every reset pin. scan_en is left free, so the change
# from shift to capture is timed.
set_case_analysis 1 [get_ports scan_mode]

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

# Functional and scan ports of the core domain. The tester sets these
# budgets, so the floorplan revision leaves them at 20 ns.
set core_inputs  [get_ports {mbr_* gfp_* ch_ready* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ch_valid* ch_data* lcas_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 20.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# Register ring and its scan chain
set ring_inputs  [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay  {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_outputs

# Scan enable, which reaches the registers of both domains
set_input_delay {*}$core_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0  [get_ports scan_en]
set_input_delay {*}$ring_clock -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0  -add_delay [get_ports scan_en]
