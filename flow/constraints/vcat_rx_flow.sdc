# ======================================================================
# vcat_rx_flow.sdc   Implementation constraints for both modes
# ======================================================================

# The flow times the functional mode with scan_en free, so that the shift
# paths and the change to capture get setup and hold repair as well.
# Sign-off holds scan_en by case analysis in the functional mode only.
source [file join [file dirname [info script]] vcat_rx_func.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# scan_en is budgeted against the 12 ns clock, which leaves its tree
# less time than the 50 ns shift clock will.
set_input_delay {*}$core_clock -max 4.8 $scan_enable
set_input_delay {*}$core_clock -min 0.0 $scan_enable
set_input_delay {*}$ring_clock -max 4.8 -add_delay $scan_enable
set_input_delay {*}$ring_clock -min 0.0 -add_delay $scan_enable

# scan_en reaches the registers of both domains. Against either clock it
# is timed only to the registers of that clock's own domain.
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
