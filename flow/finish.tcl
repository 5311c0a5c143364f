# ============================================================================
# finish.tcl   Fill, final checks, final views and reports
# ============================================================================
source flow/setup.tcl
read_db $build/droute/$top.odb
design_setup
file mkdir $build/final
set failures 0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and fill cells went in before routing. Any site still free, which
# only an edit after routing leaves, takes plain fill.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
# Every check is written to checks.txt. Only an illegal or unplaced cell
# stops the stage, because the views would then be wrong. The grid and the
# antennas are judged again by the sign-off.
set checks [open $build/final/checks.txt w]
proc result {ok name detail} {
  puts $::checks [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placement_ok [expr {![catch {check_placement -verbose}] && $unplaced == 0}]
result $placement_ok placement "$unplaced cells not placed"

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    result [expr {![catch {check_power_grid -net [$net getName]}]}] "grid [$net getName]" "check_power_grid"
  }
}

if {[catch {check_antennas -report_file $build/final/antenna.txt} antenna_nets]} {
  result 0 antenna "could not run: $antenna_nets"
} else {
  result [expr {$antenna_nets == 0}] antenna "$antenna_nets nets over the ratio"
}
close $checks
if {!$placement_ok} {
  utl::error FLW 70 "The final placement is not legal, see $build/final/checks.txt"
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v

# ----------------------------------------------------------------------------
# Parasitics and timing at both corners
# ----------------------------------------------------------------------------
# The constraints are read between two reads of the parasitics: the port
# budgets need the clock arrivals, and the output loads need the second read.
source flow/extract.tcl
define_process_corner -ext_model_index 0 X
set spef_files [extract_corners $build/final/$top]
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $spef_files $corner]
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $spef_files $corner]
}

set timing [open $build/final/timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $timing [format "%-4s setup WNS %7.3f ns TNS %9.1f ns   hold WNS %7.3f ns TNS %8.1f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/final/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/final/hold_$corner.txt
}
close $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/electrical.txt

set summary [open $build/final/summary.txt w]
puts $summary "$failures final checks failed, [lindex [split [string trim [exec cat $build/final/timing.txt]] "\n"] 0]"
close $summary
