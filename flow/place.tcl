# ============================================================================
# place.tcl   Global placement, scan, repair and detailed placement
# ============================================================================
source flow/setup.tcl
read_db $build/floorplan/$top.odb
design_setup
read_sdc $::env(FLOW_SDC)
file mkdir $build/place

proc step_done {name} {
  set now [clock seconds]
  utl::info FLW 50 [format "%-24s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}
set step_start [clock seconds]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# High-fanout nets are buffered by fanout first, which shortens the timing
# pass. Net weights come from one timing pass at 30% overflow: without it,
# repair chose larger buffers and the routing demand rose by a tenth (p1).
# The routability mode is left off, because its cell inflation lengthened
# the wire by 12 % at the first outline and raised the overflow by 6 % at
# the present one (o2).
repair_design -pre_placement
step_done "pre-placement repair"

source flow/seeds.tcl
load_seeds flow/seeds/release_2_0_registers.txt
global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_reweight_overflow {30}
write_db $build/place/global.odb
step_done "global placement"

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
step_done "scan and port buffers"

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
step_done "electrical repair"

# Most failing endpoints share the half-cycle bank read, which no sizing
# can close, so repair stops after a fifth of the violating endpoints.
repair_timing -setup -repair_tns 20 -skip_last_gasp
write_db $build/place/repaired.odb
step_done "timing repair"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# A tie cell abutting some cells breaks npc.2, so it is kept a site apart.
# Repeaters of long nets are put on the wire's path over a macro, and the
# buffers added in the crowded south-west corner find no site within
# 500 um, so cells may move up to 1 mm to a legal site.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement 1000
optimize_mirroring
check_placement -verbose
global_connect
step_done "detailed placement"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $build/place/$top.odb
write_verilog $build/place/$top.v
write_def $build/place/$top.def
