# ============================================================================
# floorplan.tcl   Outline, macros, pins, taps, power grid and scan cells
# ============================================================================
source flow/setup.tcl
source $build/floorplan/outline.tcl

read_verilog $build/synth/$top.v
link_design $top

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $platform/make_tracks.tcl
design_setup

# ----------------------------------------------------------------------------
# Macros, pins and taps
# ----------------------------------------------------------------------------
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for all constants: give each load its own.
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/HI

# ----------------------------------------------------------------------------
# Scan cells and power grid
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------
write_db $build/floorplan/$top.odb
source flow/floorplan_report.tcl
