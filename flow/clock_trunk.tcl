# ============================================================================
# clock_trunk.tcl   Clock trunk with taps and clock gates at one level
# ============================================================================
# Sourced by cts.tcl after the root buffers. The free clk sinks (registers
# and SRAM clock pins) are split into compact groups of about 300, each
# behind a tap buffer, so that every tap and every clock gate drives a whole
# branch of similar size. The trunk from the root reaches the taps and the
# gates at one depth. The tree builder grows the trunk and each branch, but
# does not balance branches against each other, which the equal branch sizes
# stand in for.

set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_count 32

# Halve a group along its longer side until there are as many as asked
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($half) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

# ----------------------------------------------------------------------------
# Free sinks and clock gates on the root net
# ----------------------------------------------------------------------------
set free_sinks {}
set gated_nets {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    continue
  }
  lassign [$inst getLocation] x y
  lappend free_sinks [list $iterm $x $y]
}

# ----------------------------------------------------------------------------
# One tap a group, on the member nearest the group's centre
# ----------------------------------------------------------------------------
set tree_roots [list [$clock_root getName] [$ring_root getName]]
set index 0
foreach group [split_sinks $free_sinks $tap_count] {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set nearest [lindex [lsort -integer -index 0 [lmap sink $group {
    list [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}] [lindex $sink 1] [lindex $sink 2]
  }]] 0]

  foreach sink $group {
    [lindex $sink 0] disconnect
  }
  set tap_net [add_clock_buffer clock_tap_$index [lindex $nearest 1] [lindex $nearest 2] $clock_root]
  foreach sink $group {
    [lindex $sink 0] connect $tap_net
  }
  lappend tree_roots [$tap_net getName]
  incr index
}
lappend tree_roots {*}$gated_nets
utl::info FLW 51 "Clock trunk: $index taps for [llength $free_sinks] free sinks, [llength $gated_nets] clock gates on the trunk"
