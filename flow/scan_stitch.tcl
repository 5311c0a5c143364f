# ============================================================================
# scan_stitch.tcl   Scan chains by clock domain and placement
# ============================================================================
# Sourced by place.tcl after global placement. Eight balanced chains take the
# clk flip-flops and a ninth the ring_clk ones, so no chain changes clock and
# no lockup latch is needed.

set block [ord::get_db_block]
set chain_count_clk 8
set chain_ring      8

# ----------------------------------------------------------------------------
# Clock domain of a clock pin, through buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set name   [$master getName]
    if {[string match *sdlclkp* $name] || [string match *dlclkp* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $name -> - kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their domains
# ----------------------------------------------------------------------------
set domain_flops [dict create]
set domain_of    [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk ring_clk}} {
    utl::error FLW 30 "[$inst getName] is clocked from '$root', neither clk nor ring_clk"
  }
  dict lappend domain_flops $root $inst
  dict set domain_of [$inst getName] $root
}

# A synchronizer's first stage samples another domain's flip-flop, or a tie
# cell in a reset synchronizer. A chain must not end on one.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set source_master [[$source getMaster] getName]
  if {[string match *conb* $source_master]} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
  }
  if {[dict exists $::domain_of [$source getName]]} {
    return [expr {[dict get $::domain_of [$source getName]] ne [dict get $::domain_of [$inst getName]]}]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Partition and order
# ----------------------------------------------------------------------------
# Recursive halving along the longer side gives equal, compact regions.
proc split_region {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] $axis] $inst}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($half) / $parts)}]
  return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [split_region [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

# Nearest neighbour from the flip-flop closest to the scan ports (north-west)
proc order_chain {flops} {
  set die [[ord::get_db_block] getDieArea]
  set x [$die xMin]
  set y [$die yMax]
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[$inst getLocation]]
  }
  set chain {}
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach entry $left {
      lassign $entry - ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex $left $best_index] next x y
    lappend chain $next
    set left [lreplace $left $best_index $best_index]
  }

  # move the last flip-flop that is no first stage to the end
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 31 "A chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set chains [split_region [dict get $domain_flops clk] $chain_count_clk]
lappend chains [dict get $domain_flops ring_clk]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
  }
}

if {![info exists scan_report]} {
  set scan_report $build/place/scan_chains.txt
}
set report [open $scan_report w]
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set chain [order_chain [lindex $chains $chain_index]]
  set scan_in  [$block findBTerm scan_in\[$chain_index\]]
  set scan_out [$block findBTerm scan_out\[$chain_index\]]

  set previous [net_of $scan_in scan_in\[$chain_index\]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # The RTL ties each scan output low; the tie cell goes with its net.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match *conb* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  set domain [expr {$chain_index == $chain_ring ? "ring_clk" : "clk"}]
  puts $report "chain $chain_index $domain [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 32 "Scan chains stitched, lengths $lengths"
