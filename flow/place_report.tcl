# ============================================================================
# place_report.tcl   Placed timing in func, utilization and power grid
# ============================================================================
source flow/setup.tcl
read_db $build/place/$top.odb
design_setup
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set report [open $build/place/place.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
line [format "setup func ss_100C_1v60  WNS %8.3f ns  TNS %10.2f ns" $setup_wns $setup_tns]
line [format "hold  func ff_n40C_1v95  WNS %8.3f ns (ideal clocks)" $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/place/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.txt

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
line [format "cells %d, %.0f um2 with taps, placed utilization %.2f %% of the core less macros" \
  $cells $cell_area [expr {100 * $cell_area / $free_area}]]

# ----------------------------------------------------------------------------
# Power grid connectivity
# ----------------------------------------------------------------------------
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    line "power grid $net: FAILED ($message)"
  } else {
    line "power grid $net: every cell and macro supply pin reaches the grid"
  }
}

close $report

set summary [open $build/place/summary.txt w]
puts $summary [format "func setup WNS %.3f ns TNS %.1f ns, placed utilization %.1f %%" \
  $setup_wns $setup_tns [expr {100 * $cell_area / $free_area}]]
close $summary
