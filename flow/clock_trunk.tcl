# ============================================================================
# clock_trunk.tcl   Levelled clk tree from the pocket to every sink
# ============================================================================
# Sourced by cts.tcl once the first pin buffer exists. Every cell of the clk
# tree is placed here, from the leaves up, each at the middle of the group
# it drives, so that every register sees the same number of stages. Groups
# below the ribs never straddle a macro row, because the channels and strips
# are the only places a clock wire can run.

set dbu          [$block getDbUnitsPerMicron]
set leaf_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set spine_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set buffer_count 0

# Levels from the leaves up: most loads and widest group of each. Spines
# and ribs are inverters, which drive the long channel wires faster than
# buffers, and as a pair they keep every gate and register on the true
# clock. A spine drives two ribs and a rib at most 600 um, because three
# ribs of 800 um left no insertion margin and the longest ribs missed the
# clock slew limit at the typical corner.
set leaf_size    16
set leaf_span    [expr {150 * $dbu}]
set tap_size     12
set tap_span     [expr {400 * $dbu}]
set branch_size  6
set branch_span  [expr {600 * $dbu}]
set rib_size     4
set rib_span     [expr {600 * $dbu}]
set spine_size   2
set spine_span   [expr {4000 * $dbu}]

# ----------------------------------------------------------------------------
# Channels, strips and the middle row
# ----------------------------------------------------------------------------
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set west_end   [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set east_start [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set south_top    [tcl::mathfunc::min {*}[lmap box $macro_boxes {
  expr {[lindex $box 1] == [$core yMin] ? [lindex $box 3] : [$core yMax]}}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $macro_boxes {
  expr {[lindex $box 3] == [$core yMax] ? [lindex $box 1] : [$core yMin]}}]]
set middle_boxes [lsearch -all -inline -index 1 -not -exact \
  [lsearch -all -inline -index 3 -not -exact $macro_boxes [$core yMax]] [$core yMin]]
set middle_bottom [tcl::mathfunc::min {*}[lmap box $middle_boxes {lindex $box 1}]]
set middle_top    [tcl::mathfunc::max {*}[lmap box $middle_boxes {lindex $box 3}]]
set channel_a_y   [expr {($south_top + $middle_bottom) / 2}]
set channel_b_y   [expr {($middle_top + $north_bottom) / 2}]
set middle_y      [expr {($middle_bottom + $middle_top) / 2}]

# The widest free span of the middle row joins the two channels
set edges [list $west_end]
foreach box [lsort -integer -index 0 $middle_boxes] {
  lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges $east_start
set opening_x1 0
set opening_x2 0
foreach {x1 x2} $edges {
  if {$x2 - $x1 > $opening_x2 - $opening_x1} {
    set opening_x1 $x1
    set opening_x2 $x2
  }
}
set opening_x [expr {($opening_x1 + $opening_x2) / 2}]

# Region of a point: west or east strip, channel A or B, or the opening
proc region_of {x y} {
  if {$x < $::west_end} {
    return west
  } elseif {$x > $::east_start} {
    return east
  } elseif {$y >= $::middle_top} {
    return channel_b
  } elseif {$y <= $::middle_bottom} {
    return channel_a
  }
  return opening
}

# Channel A and the rows beside it form one half, channel B the other
proc half_of {x y} {
  return [expr {$y >= $::middle_y ? "b" : "a"}]
}

# ----------------------------------------------------------------------------
# Repeated work
# ----------------------------------------------------------------------------
# Halve a group along its longer side until there are as many as asked
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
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

proc span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# A point on a macro moves 10 um outside the macro's nearest edge, beside
# the loads that put it there, and to the centre line of the nearer channel
# only where that spot lies on another macro or outside the core. A centre
# line alone put a leaf driver up to 300 um from sinks round a corner of the
# context SRAM, and that leaf set the clock slew (runs/clock_slew.rst).
set edge_clearance [expr {10 * $dbu}]

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

proc off_macros {x y} {
  set box [inside_macro $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set gap $::edge_clearance
  # Nearest edge first: west, east, south, north
  set moves [lsort -real -index 0 [list \
    [list [expr {$x - $x1}] [expr {$x1 - $gap}] $y] \
    [list [expr {$x2 - $x}] [expr {$x2 + $gap}] $y] \
    [list [expr {$y - $y1}] $x [expr {$y1 - $gap}]] \
    [list [expr {$y2 - $y}] $x [expr {$y2 + $gap}]]]]
  lassign [lindex $moves 0] distance mx my
  if {$mx > [$::core xMin] && $mx < [$::core xMax] &&
      $my > [$::core yMin] && $my < [$::core yMax] &&
      [inside_macro $mx $my] eq {}} {
    return [list $mx $my]
  }
  set y [expr {abs($y - $::channel_a_y) < abs($y - $::channel_b_y) ? $::channel_a_y : $::channel_b_y}]
  return [list $x $y]
}

proc centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

# A buffer at x y driving the given loads; returns the load entry of its input.
# Its output net takes the cell's name with _net, because a Verilog module
# cannot hold a cell and a net of one name, and Icarus stops on it.
proc drive_group {master prefix x y group} {
  lassign [off_macros $x $y] x y
  set name ${prefix}_$::buffer_count
  incr ::buffer_count
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$inst findITerm A] [expr {int($x)}] [expr {int($y)}] [lindex $group 0 3]]
}

# Split each region's loads into groups of at most size loads and at most
# limit wide, one buffer a group
proc build_level {loads size limit master prefix} {
  set by_region [dict create]
  foreach load $loads {
    dict lappend by_region [lindex $load 3] $load
  }
  set inputs {}
  foreach region [lsort [dict keys $by_region]] {
    set members [dict get $by_region $region]
    set groups [split_sinks $members [expr {int(ceil([llength $members] / double($size)))}]]
    while {[tcl::mathfunc::max {*}[lmap group $groups {span $group}]] > $limit} {
      set wide {}
      foreach group $groups {
        lappend wide {*}[split_sinks $group [expr {[span $group] > $limit ? 2 : 1}]]
      }
      set groups $wide
    }
    foreach group $groups {
      lassign [centre $group] x y
      lappend inputs [drive_group $master $prefix $x $y $group]
    }
  }
  return $inputs
}

proc sink_entry {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $iterm $x $y [region_of $x $y]]
}

# ----------------------------------------------------------------------------
# Sinks of the clk root net, and the clock gates among them
# ----------------------------------------------------------------------------
set free_sinks {}
set gates {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_sinks [sink_entry $iterm]
  }
}

# ----------------------------------------------------------------------------
# Leaves, taps and branches of the free sinks
# ----------------------------------------------------------------------------
set leaves   [build_level $free_sinks $leaf_size $leaf_span $leaf_master clock_leaf]
set taps     [build_level $leaves $tap_size $tap_span $trunk_master clock_tap]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate of at most four leaves within a leaf's reach stands in for a tap.
# It is placed among its leaves and hung on a branch, so gate and leaf
# match the tap and leaf beside it, and it gets a delay cell like a tap. A
# gate of more leaves within one tap's reach is moved among them, near its
# registers and its enable logic, and hung on a rib in place of a branch.
# It drives one tap of its own, so gate, tap and leaf match the branch, tap
# and leaf beside it. A gate whose registers spread further, as those of
# the register bank, the group entries, the channel FIFOs and the LCAS
# snapshot and next table do, moves to the junction under the pin, fed by
# the first pin buffer, and drives a spine of its own: gate, spine, rib,
# tap and leaf then match the pin buffer's spine, rib, branch, tap and
# leaf. Its enable then travels to the junction, which the timing repair
# buffers. Its taps take half the leaves of a free tap, because with full
# taps the branches of the LCAS snapshot and next table set the latest
# arrival, 0.3 to 0.4 ns past the limit (runs/clock_gates.rst).
set gate_leaves  4
set junction_x [expr {($gap_x1 + $gap_x2) / 2}]
set junction_y [expr {round($channel_b_y)}]
set gate_branches {}
set spread_gates  {}
set tap_gates     {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_sinks [sink_entry $iterm]
    }
  }
  set gated_leaves [build_level $gated_sinks $leaf_size $leaf_span $leaf_master clock_leaf]
  if {[llength $gated_leaves] <= $gate_leaves && [span $gated_leaves] <= $leaf_span} {
    foreach load $gated_leaves {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $gated_net
    }
    lassign [off_macros {*}[centre $gated_leaves]] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    lappend taps [sink_entry [$gate findITerm CLK]]
    lappend tap_gates $gate
  } elseif {[llength $gated_leaves] <= $tap_size && [span $gated_leaves] <= $tap_span} {
    set gated_taps [build_level $gated_leaves $tap_size $tap_span $trunk_master clock_tap]
    foreach load $gated_taps {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $gated_net
    }
    # Driving a dozen leaves itself, a sdlclkp_4 was 0.4 ns slower than the
    # branch and tap it stands in for.
    lassign [lrange [lindex $gated_taps 0] 1 2] x y
    $gate setLocation $x $y
    lappend gate_branches [sink_entry [$gate findITerm CLK]]
  } else {
    set gated_taps [build_level $gated_leaves [expr {$tap_size / 2}] $tap_span $trunk_master clock_tap]
    set gated_ribs [build_level $gated_taps $rib_size $rib_span $spine_master clock_rib]
    set spine [drive_group $spine_master clock_spine $junction_x $junction_y $gated_ribs]
    [lindex $spine 0] disconnect
    [lindex $spine 0] connect $gated_net
    $gate setLocation $junction_x $junction_y
    lappend spread_gates [$gate findITerm CLK]
  }
}

set branches [build_level $taps $branch_size $branch_span $trunk_master clock_branch]
lappend branches {*}$gate_branches

# ----------------------------------------------------------------------------
# Ribs, spines and pin buffers
# ----------------------------------------------------------------------------
# Ribs are grouped by region like the levels below. Spines are grouped by
# channel half, since a wire from one half to the other has to pass the
# opening of the middle row.
set ribs {}
foreach load [build_level $branches $rib_size $rib_span $spine_master clock_rib] {
  lassign $load iterm x y
  lappend ribs [lreplace $load 3 3 [half_of $x $y]]
}
set spines [build_level $ribs $spine_size $spine_span $spine_master clock_spine]

# Spines move to the junction. Each pin buffer, slowed by the port's edge,
# then drives the same 500 um down the gap, and the spines' sharp edges
# take the long wires along the channels.
set spines [lmap load $spines {
  [[lindex $load 0] getInst] setLocation $junction_x $junction_y
  lreplace $load 1 2 $junction_x $junction_y
}]

# The first pin buffer feeds the spread gates alone, because a spine on the
# same net as the gate inputs came out slowest of all. The other pocket
# sites share the spines.
set spine_sites $pocket_sites
set pin_count 0
if {[llength $spread_gates] > 0 && [llength $pocket_sites] > 1} {
  set spine_sites [lrange $pocket_sites 1 end]
  incr pin_count
}
set shares [split_sinks $spines [llength $spine_sites]]
foreach share $shares site $spine_sites {
  if {[llength $share] == 0} {
    continue
  }
  if {$pin_count == 0} {
    set pin_net $clock_root
  } else {
    # A pin buffer keeps its pocket site, so it takes the row's orientation
    # here rather than from the legalizer.
    lassign $site x y orient
    set pin [drive_group $pin_master clk_pin $x $y {}]
    [lindex $pin 0] connect $clock_port
    [[lindex $pin 0] getInst] setOrient $orient
    [[lindex $pin 0] getInst] setLocation $x $y
    [[lindex $pin 0] getInst] setPlacementStatus FIRM
    set pin_net [[[[lindex $pin 0] getInst] findITerm X] getNet]
  }
  foreach load $share {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $pin_net
  }
  incr pin_count
}
set trunk_summary "[llength $leaves] leaves, [llength $taps] taps, [llength $ribs] ribs,\
  [llength $spines] spines and $pin_count pin buffers for [llength $free_sinks] free sinks;\
  [llength $gates] gates, [llength $tap_gates] of them in place of a tap and [llength $spread_gates] spread"
utl::info FLW 51 "Clock trunk: $trunk_summary"
