# ============================================================================
# droute.tcl   Fill and detailed route of the global route
# ============================================================================
source flow/setup.tcl
read_db $build/groute/$top.odb
design_setup
file mkdir $build/droute

# The router's run time and result depend on its thread count, so it is
# pinned here rather than taken from the machine.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Decap and fill cells
# ----------------------------------------------------------------------------
# Every free site is filled now, decap cells first, because cells placed
# after routing can break spacing to the wires. Gaps of one or two sites
# take plain fill.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers are those of set_routing_layers in the platform's setup,
# met1 to met4.
# DROUTE_END_ITER is the last pass the router makes, counted from 0, for a
# route that cannot end clean.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
utl::teeStringBegin
detailed_route -output_drc $build/droute/drc.rpt -verbose 1 -droute_end_iter $end_iteration
set route_log [utl::teeStringEnd]

# ----------------------------------------------------------------------------
# Unrouted nets and violations
# ----------------------------------------------------------------------------
# A signal net with more than one pin and no wire is unrouted. Supply nets
# are routed by the grid.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# The router's report lists at most 10,000 markers of each type, so the
# count is the last total that the router printed.
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  utl::error FLW 61 "The router printed no violation count"
}
set violations [lindex $counts end]

set summary [open $build/droute/summary.txt w]
puts $summary "$violations DRC violations, [llength $unrouted] unrouted nets"
close $summary
set report [open $build/droute/route.txt w]
puts $report "DRC violations   $violations"
puts $report "unrouted nets    [llength $unrouted]"
foreach name [lrange $unrouted 0 49] {
  puts $report "  unrouted $name"
}
close $report

write_db $build/droute/$top.odb
set overflow_allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED)}]
if {[llength $unrouted] > 0 && !$overflow_allowed} {
  utl::error FLW 60 "[llength $unrouted] nets are unrouted, the first [lindex $unrouted 0]"
}
