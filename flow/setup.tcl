# ============================================================================
# setup.tcl   Views, corners and layers shared by every stage
# ============================================================================
set top        vcat_rx
set build      $::env(FLOW_BUILD)
set platform   $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir  $build/macros
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Physical views, only when starting from the netlist
# ----------------------------------------------------------------------------
if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $macro_dir/*.lef]] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which both corners take.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob $macro_dir/*.lib]] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on met1 to met4, because met5 belongs to the top.
set ::env(MIN_ROUTING_LAYER)     met1
set ::env(MIN_CLK_ROUTING_LAYER) met3
set ::env(MAX_ROUTING_LAYER)     met4
set signal_layers                met1-met4

# Share of each layer's tracks that global routing leaves to the detailed
# router, for pin access on met1 and met2 and the straps on met4
set route_adjustments [expr {[info exists ::env(ROUTE_ADJUSTMENTS)] ? $::env(ROUTE_ADJUSTMENTS)
  : {met1 0.2 met2 0.2 met3 0.2 met4 0.2}}]

# ----------------------------------------------------------------------------
# Repeated work
# ----------------------------------------------------------------------------
# Once the design is linked
proc design_setup {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Before each global route only. The placer would read these as lost
# capacity and inflate cells, so the placement stages never set them.
proc route_setup {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
