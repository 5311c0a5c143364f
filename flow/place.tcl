# ============================================================================
# place.tcl   Global placement, scan stitching and detailed placement
# ============================================================================
source flow/setup.tcl
read_db $build/floorplan/$top.odb
design_setup
read_sdc $::env(FLOW_SDC)
file mkdir $build/place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placeable area starts near 48% and scan cells add about five points,
# so a target density of 0.6 keeps the channel mouths from filling up.
# Net weights are taken from one timing pass at 30% overflow, since each pass
# runs a full repair_design. High-fanout nets are buffered by fanout first,
# which shortens that pass.
repair_design -pre_placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_reweight_overflow {30}
write_db $build/place/global.odb

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl
buffer_ports

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# A tie cell abutting some cells breaks npc.2, so it is kept a site apart.
# Repeaters of long nets are put on the wire's path over a macro, so they
# may move up to 500 um to a legal site.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement 500
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $build/place/$top.odb
write_verilog $build/place/$top.v
write_def $build/place/$top.def
