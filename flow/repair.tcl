# ============================================================================
# repair.tcl   Timing repair at both corners after the clock tree
# ============================================================================
source flow/setup.tcl
read_db $build/cts/$top.odb
design_setup
foreach corner {slow fast} {
  set_wire_rc -clock -layers {met3 met4} -corner $corner
}
file mkdir $build/repair

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which needs the tree's
# wire delays, so parasitics are estimated before the constraints are read
# and again after, because the constraints set the output loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc corner_figures {stage} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s %-4s setup WNS %7.3f ns TNS %9.1f ns   hold WNS %7.3f ns TNS %8.1f ns" \
      $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  return $lines
}
set figures [corner_figures before]

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired where it is worst and hold
# at every corner. The hold margin covers the change from placement
# estimates to routed parasitics.
set hold_margin 0.1
set tns_percent [expr {[info exists ::env(REPAIR_TNS_PERCENT)] ? $::env(REPAIR_TNS_PERCENT) : 100}]
repair_design
repair_timing -setup -repair_tns $tns_percent
repair_timing -hold -hold_margin $hold_margin

# Setup repair upsizes drivers and moves buffers, which leaves some slews
# over the limit, so the electrical repair runs once more.
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# The clock cells stay where the tree put them.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
      || [string match *sdlclkp* [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The legalizer's default search (500 sites, 100 rows) left two buffers of
# the clk and rst_n pin pocket without a site in trial tc (DPL-0036); the
# placement stage's 1,000 sites give them room. Cells that legalize within
# the default search take the same sites (trial ta gave the same figures
# and bounded route with either setting).
detailed_placement -max_displacement 1000
optimize_mirroring
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
lappend figures {*}[corner_figures after]
set report [open $build/repair/timing.txt w]
puts $report [join $figures "\n"]
close $report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/repair/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/repair/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/repair/electrical.txt

# Worst edge at an SRAM input
set sram_slew 0.0
set sram_pin ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $sram_slew} {
      set sram_slew $slew
      set sram_pin $name
    }
  }
}

set summary [open $build/repair/summary.txt w]
puts $summary [format "setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, SRAM input edge %.3f ns at %s" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}] $sram_slew $sram_pin]
close $summary

write_db $build/repair/$top.odb
