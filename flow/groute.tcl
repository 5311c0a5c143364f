# ============================================================================
# groute.tcl   Global route, antenna repair and routed timing
# ============================================================================
# Reads GROUTE_INPUT (default $FLOW_BUILD/repair/vcat_rx.odb, the database
# after the clock tree and repair) and writes GROUTE_DIR (default
# $FLOW_BUILD/groute): vcat_rx.odb, route.guide, congestion.rpt,
# antennas.rpt, setup_paths.txt, groute.txt and summary.txt. GROUTE_SDC
# (default FLOW_SDC) is read with propagated clocks unless CLOCK_TREE_BUILT
# is 0. Any overflow fails the stage and leaves vcat_rx-failed.odb, unless
# ROUTE_OVERFLOW_ALLOWED is 1. GROUTE_ITERATIONS bounds the rip-up rounds.
source flow/setup.tcl
read_db [expr {[info exists ::env(GROUTE_INPUT)] ? $::env(GROUTE_INPUT) : "$build/repair/$top.odb"}]
design_setup

set out [expr {[info exists ::env(GROUTE_DIR)] ? $::env(GROUTE_DIR) : "$build/groute"}]
file mkdir $out
set sdc [expr {[info exists ::env(GROUTE_SDC)] ? $::env(GROUTE_SDC) : $::env(FLOW_SDC)}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $sdc

set report [open $out/groute.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}
proc elapsed {start} {
  return [expr {[clock seconds] - $start}]
}
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route is allowed to finish with congestion only so that its report
# and database are written. Overflow then fails the stage below.
route_setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set iterations [expr {[info exists ::env(GROUTE_ITERATIONS)] ? $::env(GROUTE_ITERATIONS) : 50}]
set overflow_allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED)}]
set start [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $iterations -verbose \
  -congestion_report_file $out/congestion.rpt
set route_log [utl::teeStringEnd]
set route_seconds [elapsed $start]

foreach text [split $route_log "\n"] {
  if {[regexp {^(Layer +Resource|-{20}|li1 |met\d |Total )} $text]} {
    line $text
  }
}
set overflow 0
foreach {text count} [regexp -all -inline {Total +\d+ +\d+ +[\d.]+% +\d+ / +\d+ / +(\d+)} $route_log] {
  set overflow $count
}
set congested [regexp {GRT-0115} $route_log]
if {$congested && !$overflow_allowed} {
  write_db $out/$top-failed.odb
  line "global route: overflow $overflow left after $route_seconds s, see $out/congestion.rpt"
  close $report
  utl::error FLW 60 "Global route finished with congestion (GRT-0115)"
}
if {$congested} {
  line [format "global route: OVERFLOW %d left after %d rounds, %d s, carried on by request" \
    $overflow $iterations $route_seconds]
} else {
  line [format "global route: no overflow, %d s" $route_seconds]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The SRAM views carry a gate area on every input, so nets into the macros
# are checked too. A 30 % ratio margin leaves room for the detailed route,
# which lays the wires differently. Each round moves wires up a layer
# (jumpers) where it can and puts diodes on the rest, then routes the
# changed nets again. A route carried on with overflow is repaired as well,
# with the congestion left as it is (-allow_congestion).
set start [clock seconds]
if {$congested} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
} else {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *diode* [[$inst getMaster] getName]]} {
    incr diodes
  }
}
line [format "antennas: %d diodes after repair, %d s" $diodes [elapsed $start]]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set clocks    [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
line [format "setup ss_100C_1v60  WNS %8.3f ns  TNS %10.2f ns (%s)" $setup_wns $setup_tns $clocks]
line [format "hold  ff_n40C_1v95  WNS %8.3f ns" $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_tns -digits 2 >> $out/setup_paths.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $out/$top.odb
write_guides $out/route.guide
line [format "stage: %d s" [elapsed $stage_start]]
close $report

set summary [open $out/summary.txt w]
puts $summary [format "overflow %d, setup WNS %.3f ns TNS %.1f ns, %d diodes" $overflow $setup_wns $setup_tns $diodes]
close $summary
