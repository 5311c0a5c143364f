# ============================================================================
# views.tcl   Hand-off timing view and abstract of one corner
# ============================================================================
# Only the corner of VIEW_CORNER is loaded. With both loaded, a timing model
# takes the slow clock-to-output into the fast view and hides hold misses
# at the top.
# VIEW_SOURCE holds the revision's database and SPEF files (the base's
# final folder unless given), VIEW_OUT takes the views.
set top    vcat_rx
set build  $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build/final"}]
set out    [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/views"}]
set_thread_count $::env(NUM_CORES)
file mkdir $out

set cell_libs [dict create \
  slow sky130_fd_sc_hd__ss_100C_1v60 \
  typ  sky130_fd_sc_hd__tt_025C_1v80 \
  fast sky130_fd_sc_hd__ff_n40C_1v95]

set spef_names [dict create slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95]

read_db $source/$top.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib
foreach lib [lsort [glob $build/macros/*.lib]] {
  read_liberty $lib
}
read_spef $source/${top}_[dict get $spef_names $corner].spef

# The budgets at the ports follow the propagated tree, as at sign-off. The
# parasitics are read again after the constraints, whose output loads are
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $source/${top}_[dict get $spef_names $corner].spef

# The model would count the constraints' driving cell on the clock ports into
# every arc, which makes the block's hold look better at the top than it is.
# The model's own tables take the input slew.
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
