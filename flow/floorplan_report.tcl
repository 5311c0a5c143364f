# ============================================================================
# floorplan_report.tcl   Outline, rows and utilization after the floorplan
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macro_area 0.0
set tap_area   0.0
set cell_area  0.0
set taps       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die_area  [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
set start_utilization [expr {100 * ($cell_area + $tap_area) / $free_area}]

set report [open $build/floorplan/floorplan.txt w]
foreach line [list \
  [format "die          %9.2f x %8.2f um  %8.4f mm2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$die_area / 1e6}]] \
  [format "core         %9.2f x %8.2f um  %8.4f mm2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]] \
  [format "macros       %9.4f mm2" [expr {$macro_area / 1e6}]] \
  [format "cells        %9.1f um2 with scan flip-flops, %.1f um2 sized the outline" $cell_area $frozen_cell_area] \
  [format "taps         %9d cells  %9.1f um2" $taps $tap_area] \
  [format "utilization  %9.2f %% (scan-mapped cells and taps over core less macros)" $start_utilization]] {
  puts $report $line
  puts $line
}
close $report
set summary [open $build/floorplan/summary.txt w]
puts $summary [format "core %.0f x %.0f um, die %.0f x %.0f um, starting utilization %.2f %%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $start_utilization]
close $summary
