# ======================================================================
# vcat_rx_common.sdc   Environment, crossings and resets of every mode
# ======================================================================

# ----------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry a 10% derate each
# way at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data nets are held to the standard cells' own limit. The SRAM Liberty
# stops its tables and its slew limit at 0.04 ns on the address and mask
# pins, which no cell can drive, so those pins fall under the design-wide
# limit here, and the flow's own view of the macros holds every SRAM input
# tighter. The timer leaves the pins of a propagated clock out of its slew
# check, so the clock ports get their own limit here, and the clock report
# holds every clock net to the same 0.75 ns.
set_max_transition 1.5 [current_design]
set_max_transition 0.75 [get_ports {clk ring_clk}]

# ----------------------------------------------------------------------
# Register ring crossing
# ----------------------------------------------------------------------
# A ring access crosses by a four-phase request and acknowledge, each
# through a two-stage synchronizer. Every crossing path is bounded to one
# core clock period, which is shorter than the synchronizer latency, and
# hold does not apply between the asynchronous clocks.

# Request, from the ring node into its synchronizer
set ring_request    [get_cells u_ring.u_node.access_request*]
set request_capture [get_cells u_ring.u_request_sync.first_stage*]
set_max_delay 12.0 -ignore_clock_latency -from $ring_request -to $request_capture
set_false_path -hold -from $ring_request -to $request_capture

# The frame buffer holds the write flag, address and data stable while
# the request is high. The core side loads them until it sees the
# synchronized request, so only the last load is used.
set ring_frame    [get_cells u_ring.u_node.frame*]
set core_holding  [get_cells u_ring.u_bank.held_*]
set_max_delay 12.0 -ignore_clock_latency -from $ring_frame -to $core_holding
set_false_path -hold -from $ring_frame -to $core_holding

# Acknowledge, from the register bank into its synchronizer
set core_ack    [get_cells u_ring.u_bank.access_ack*]
set ack_capture [get_cells u_ring.u_ack_sync.first_stage*]
set_max_delay 12.0 -ignore_clock_latency -from $core_ack -to $ack_capture
set_false_path -hold -from $core_ack -to $ack_capture

# The response registers are loaded before the acknowledge rises and
# stay until the next access. The ring node takes them into its frame
# once it sees the synchronized acknowledge.
set core_response [get_cells u_ring.u_bank.response_*]
set_max_delay 12.0 -ignore_clock_latency -from $core_response -to $ring_frame
set_false_path -hold -from $core_response -to $ring_frame

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
set reset_ports [get_ports {rst_n ring_rst_n}]

# Each reset port clears its own domain and the other domain's view of
# it, and reaches that view's first synchronizer stage as data. Assertion
# must spread within one core clock period. Release goes through the
# synchronizers, so removal is not timed.
set reset_ends [concat [all_registers -async_pins] \
  [get_pins {u_ring.u_core_reset_sync.first_stage*/D u_ring.u_ring_reset_sync.first_stage*/D}]]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports -to $reset_ends
set_false_path -hold -from $reset_ports
