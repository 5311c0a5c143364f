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
detailed_route -output_drc $build/droute/drc.rpt -verbose 1 -droute_end_iter $end_iteration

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

# The router writes its report even when it is empty, so a missing one
# means the count cannot be trusted.
if {![file exists $build/droute/drc.rpt]} {
  utl::error FLW 61 "The router wrote no DRC report"
}
set violations 0
set drc [open $build/droute/drc.rpt]
foreach text [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $text]]} {
    incr violations
  }
}
close $drc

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
