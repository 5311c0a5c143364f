# ======================================================================
# vcat_rx_eco_flow.sdc   ECO implementation constraints for both modes
# ======================================================================

# The flow times the functional mode with scan_en free, so that the shift
# paths and the change to capture get setup and hold repair as well.
# Sign-off holds scan_en by case analysis in the functional mode only.
source [file join [file dirname [info script]] vcat_rx_eco_func.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# scan_en only changes during test, where both clocks run at 50 ns and
# the shift mode gives it a 20 ns budget. Against clk it keeps that budget
# and gets four core cycles (48 ns) for setup, which leaves its tree 28 ns
# against the 30 ns of the shift mode. Hold stays on the launch edge, so
# repair still fixes the fast paths from the enable.
set_input_delay {*}$core_clock -max 20.0 $scan_enable
set_input_delay {*}$core_clock -min 0.0  $scan_enable
set_input_delay {*}$ring_clock -max 20.0 -add_delay $scan_enable
set_input_delay {*}$ring_clock -min 0.0  -add_delay $scan_enable
set_multicycle_path -setup 4 -from [get_clocks clk] -through $scan_enable -to [get_clocks clk]
set_multicycle_path -hold  3 -from [get_clocks clk] -through $scan_enable -to [get_clocks clk]

# scan_en reaches the registers of both domains. Setup is timed only
# against the clock of each register's own domain, because the functional
# clocks here differ from the shift mode's equal 50 ns clocks. Hold is
# timed against both, as in the shift mode, so that an enable that changes
# just after ring_clk cannot reach the later clk registers too early. The
# multicycles above name the launching clock for that reason, since from
# the port alone they also moved the ring_clk check to a far edge, and
# hold repair never saw it (runs/scan_enable_hold.rst).
set_false_path -setup -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
set_false_path -setup -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
