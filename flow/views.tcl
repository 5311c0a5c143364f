# ============================================================================
# views.tcl   Hand-off timing view and abstract of one corner
# ============================================================================
# Only the corner of VIEW_CORNER is loaded. With both loaded, a timing model
# takes the slow clock-to-output into the fast view and hides hold misses
# at the top.
set top    vcat_rx
set build  $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $build/views

set cell_libs [dict create \
  slow sky130_fd_sc_hd__ss_100C_1v60 \
  typ  sky130_fd_sc_hd__tt_025C_1v80 \
  fast sky130_fd_sc_hd__ff_n40C_1v95]

read_db $build/final/$top.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib
foreach lib [lsort [glob $build/macros/*.lib]] {
  read_liberty $lib
}
read_spef $build/final/$top.spef

# The budgets at the ports follow the propagated tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The model would count the constraints' driving cell on the clock ports into
# every arc, which makes the block's hold look better at the top than it is.
# The model's own tables take the input slew.
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
