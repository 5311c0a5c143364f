# ============================================================================
# check_floorplan.tcl   Floorplan, pin, layer and scan checks on a placed database
# ============================================================================
# Run as: CHECK_DB=build/flow/place/vcat_rx.odb openroad -no_init -exit scripts/check_floorplan.tcl
package require json

set failures 0
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

proc result {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Clock domain and synchronizer rules, as the stitching applies them
# ----------------------------------------------------------------------------
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match *dlclkp* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set source [[$net getFirstOutput] getInst]
  if {[string match *conb* [[$source getMaster] getName]]} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
  }
  if {[dict exists $::domain_of $source]} {
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $inst]}]
  }
  return 0
}

# Scan inputs and scan outputs reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

if {[catch {
  # --------------------------------------------------------------------------
  # Database and settings
  # --------------------------------------------------------------------------
  if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    error "no readable database in CHECK_DB"
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set setup_text [read [open flow/setup.tcl]]
  set stat [json::json2dict [read [open $build/synth/stat.json]]]

  # --------------------------------------------------------------------------
  # Macros: rows, slots and orientation
  # --------------------------------------------------------------------------
  set banks [dict create]
  set context ""
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {bank[^0-9]*([0-7])} [$inst getName] -> index]} {
      dict set banks $index $inst
      lappend macros $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      set context $inst
      lappend macros $inst
    }
  }
  result [expr {[dict size $banks] == 8 && $context ne ""}] macros \
    "[dict size $banks] banks and [expr {$context ne "" ? 1 : 0}] context SRAM"

  # Port 0 of a bank lies on its south edge in R0, so it faces north in MX,
  # east in R90 and west in R270.
  set expected {0 MX 1 MX 2 MX 3 R270 4 R0 5 R0 6 R0 7 R90}
  set wrong {}
  dict for {index orient} $expected {
    set inst [dict get $banks $index]
    if {[$inst getOrient] ne $orient} {
      lappend wrong "bank $index [$inst getOrient]"
    }
  }
  if {[$context getOrient] ne "MY"} {
    lappend wrong "context [$context getOrient]"
  }
  # Port 0 must face channel A for banks 0 to 2, channel B for banks 4 to 6,
  # and the inside of the block for the upright banks 7 (east) and 3 (west),
  # judged from where the placed dout0 pins lie.
  set want_faces {0 north 1 north 2 north 3 west 4 south 5 south 6 south 7 east}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm dout0\[0\]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {abs($pin_x - $middle_x) / double([$box getDX])}]
    set dy [expr {abs($pin_y - $middle_y) / double([$box getDY])}]
    if {$dy >= $dx} {
      set faces [expr {$pin_y > $middle_y ? "north" : "south"}]
    } else {
      set faces [expr {$pin_x > $middle_x ? "east" : "west"}]
    }
    set want [dict get $want_faces $index]
    if {$faces ne $want} {
      lappend wrong "bank $index port 0 faces $faces"
    }
  }
  result [expr {[llength $wrong] == 0}] macro_orientation [expr {[llength $wrong] ? [join $wrong ", "] : \
    "rows S MX, N R0, middle R90/MY/R270, port 0 of banks 0 to 2 on channel A, 4 to 6 on channel B, 7 east and 3 west"}]

  # Rows: S flush south, N flush north, middle between and flush with both
  # core edges; slots west to east
  proc low {inst} { return [[$inst getBBox] yMin] }
  proc high {inst} { return [[$inst getBBox] yMax] }
  proc west {inst} { return [[$inst getBBox] xMin] }
  proc east {inst} { return [[$inst getBBox] xMax] }
  set row_s [lmap index {0 1 2} {dict get $banks $index}]
  set row_n [lmap index {4 5 6} {dict get $banks $index}]
  set row_m [list [dict get $banks 7] $context [dict get $banks 3]]
  set problems {}
  foreach inst $row_s {
    if {[low $inst] != [$core yMin]} { lappend problems "[$inst getName] not flush south" }
  }
  foreach inst $row_n {
    if {[high $inst] != [$core yMax]} { lappend problems "[$inst getName] not flush north" }
  }
  if {[west [dict get $banks 7]] != [$core xMin]} { lappend problems "bank 7 not flush west" }
  if {[east [dict get $banks 3]] != [$core xMax]} { lappend problems "bank 3 not flush east" }
  # Gaps of four 6.9 um routing cells, every west edge in rows S and N on a
  # cell line and every top edge 0.5 to 1.6 um above one, where routes reach
  # the pins (flow/outline.py gives the reason for 1.6)
  set slot_gap 27.6
  set gcell [expr {round(6.9 * $dbu)}]
  foreach inst $macros {
    if {$inst ni $row_m && [west $inst] % $gcell != 0} {
      lappend problems "[$inst getName] west edge off the routing grid"
    }
    set above [microns [expr {[high $inst] % $gcell}]]
    if {$above < 0.5 || $above > 1.6} {
      lappend problems "[$inst getName] top edge [format %.2f $above] um above a routing cell line"
    }
  }
  # The context SRAM stands 20 routing cells east of bank 7, with cells between
  set context_space [microns [expr {[west $context] - [east [dict get $banks 7]]}]]
  if {abs($context_space - 138.0) > 0.5} {
    lappend problems "context SRAM [format %.2f $context_space] um east of bank 7"
  }
  foreach row [list $row_s $row_n] {
    for {set slot 0} {$slot < [llength $row] - 1} {incr slot} {
      set here [lindex $row $slot]
      set next [lindex $row [expr {$slot + 1}]]
      set gap [expr {[west $next] - [east $here]}]
      if {abs([microns $gap] - $slot_gap) > 0.5} {
        lappend problems "gap [format %.2f [microns $gap]] um after [$here getName]"
      }
    }
  }
  set opening [microns [expr {[west [dict get $banks 3]] - [east $context]}]]
  set channel_a [microns [expr {[low [dict get $banks 3]] - [high [dict get $banks 0]]}]]
  set channel_b [microns [expr {[low [dict get $banks 4]] - [high [dict get $banks 3]]}]]
  foreach channel [list $channel_a $channel_b] {
    if {$channel < 60} { lappend problems "channel of [format %.1f $channel] um" }
  }
  result [expr {[llength $problems] == 0}] macro_rows [expr {[llength $problems] ? [join $problems ", "] : \
    [format "three rows, %.1f um gaps, upright middle row flush with both edges, context SRAM %.1f um east of bank 7, a %.1f um opening, end channels %.1f and %.1f um" \
      $slot_gap $context_space $opening $channel_a $channel_b]}]

  # --------------------------------------------------------------------------
  # Halos and gap blockages
  # --------------------------------------------------------------------------
  set keepouts {}
  set problems {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend problems "[$inst getName] has no halo"
      continue
    }
    set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    foreach width $widths {
      if {[microns $width] < 1.0 || [microns $width] > 10.0} {
        lappend problems "[$inst getName] halo of [microns $width] um"
      }
    }
    lassign [inst_box $inst] x1 y1 x2 y2
    lassign $widths hx1 hy1 hx2 hy2
    lappend keepouts [list [expr {$x1 - $hx1}] [expr {$y1 - $hy1}] [expr {$x2 + $hx2}] [expr {$y2 + $hy2}]]
  }

  # The clk root pocket: three rows at the top of the row N west gap
  set pocket [expr {3 * 2720}]
  set gaps {}
  foreach row [list $row_s $row_n] {
    for {set slot 0} {$slot < [llength $row] - 1} {incr slot} {
      set here [lindex $row $slot]
      set next [lindex $row [expr {$slot + 1}]]
      set top [expr {$here eq [dict get $banks 4] ? [high $here] - $pocket : [high $here]}]
      lappend gaps [list [east $here] [low $here] [west $next] $top]
    }
  }
  # The end channels beside bank 3 carry wires only, like the gaps
  set bank3 [dict get $banks 3]
  lappend gaps [list [west $bank3] [high [dict get $banks 2]] [$core xMax] [low $bank3]]
  lappend gaps [list [west $bank3] [high $bank3] [$core xMax] [low [dict get $banks 6]]]
  # So do the north-west corner beside bank 4 and the south-west corner
  # beside bank 0, up to its halo
  set bank4 [dict get $banks 4]
  lappend gaps [list [$core xMin] [low $bank4] [west $bank4] [$core yMax]]
  set bank0 [dict get $banks 0]
  lappend gaps [list [$core xMin] [$core yMin] [expr {[west $bank0] - 2000}] [high $bank0]]
  # And eight rows in front of every pin edge, beyond the halo
  set halo  2000
  set strip [expr {8 * 2720}]
  foreach index {0 1 2} {
    set bank [dict get $banks $index]
    lappend gaps [list [west $bank] [expr {[high $bank] + $halo}] [east $bank] [expr {[high $bank] + $halo + $strip}]]
  }
  foreach index {4 5 6} {
    set bank [dict get $banks $index]
    lappend gaps [list [west $bank] [expr {[low $bank] - $halo - $strip}] [east $bank] [expr {[low $bank] - $halo}]]
  }
  set bank7 [dict get $banks 7]
  lappend gaps [list [expr {[east $bank7] + $halo}] [low $bank7] [expr {[east $bank7] + $halo + $strip}] [high $bank7]]
  lappend gaps [list [expr {[west $bank3] - $halo - $strip}] [low $bank3] [expr {[west $bank3] - $halo}] [high $bank3]]
  lappend gaps [list [west $context] [expr {[low $context] - $halo - $strip}] [east $context] [expr {[low $context] - $halo}]]
  lappend gaps [list [west $context] [expr {[high $context] + $halo}] [east $context] [expr {[high $context] + $halo + $strip}]]

  foreach gap $gaps {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [lindex $gap 0] + 1 && [$box xMax] >= [lindex $gap 2] - 1 \
          && [$box yMin] <= [lindex $gap 1] + 1 && [$box yMax] >= [lindex $gap 3] - 1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "wire-only area at x [format %.1f [microns [lindex $gap 0]]] y [format %.1f [microns [lindex $gap 1]]] has no hard blockage"
    }
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout [concat $keepouts $gaps] {
      if {[box_overlaps $row_box $keepout]} {
        lappend problems "row [$row getName] enters a halo or gap"
        break
      }
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [inst_box $inst]
    foreach keepout [concat $keepouts $gaps] {
      if {[box_overlaps $box $keepout]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {[llength $intruders] > 0} {
    lappend problems "[llength $intruders] cells in halos or gaps, e.g. [lindex $intruders 0]"
  }
  result [expr {[llength $problems] == 0}] halos_and_gaps [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : \
    "[llength $macros] halos, [expr {[llength $gaps] - 14}] gap, 2 end channel, 2 corner and 10 pin edge blockages, no cell or row inside"}]

  # --------------------------------------------------------------------------
  # Starting utilization
  # --------------------------------------------------------------------------
  # Counted on the netlist as placement starts from it, so each synthesized
  # flip-flop counts with its scan twin's area. The window binds the frozen
  # netlist, whose area sized the outline; a later netlist is placed into
  # the same outline and its figure is reported as measured.
  source $build/floorplan/outline.tcl
  set design [dict get $stat design]
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  set cell_area 0.0
  set unknown {}
  dict for {name count} [dict get $design num_cells_by_type] {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> kind]} {
      set name sky130_fd_sc_hd__s$kind
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      lappend unknown $name
    } elseif {![$master isBlock]} {
      set cell_area [expr {$cell_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100 * ($cell_area + $tap_area) / $free_area}]
  set detail [format "%.2f %% (%.0f um2 of cells with scan twins, %.0f um2 taps, %.0f um2 free)" \
    $utilization $cell_area $tap_area $free_area]
  if {[llength $unknown] > 0} {
    result 0 start_utilization "no master for [join $unknown {, }]"
  } elseif {abs($cell_area - $frozen_cell_area) < 1.0} {
    result [expr {$utilization >= 47.5 && $utilization <= 48.5}] start_utilization \
      "$detail, frozen netlist, target 47.5 to 48.5"
  } else {
    puts "INFO start_utilization    $detail, measured on a netlist changed after the freeze\
      ([format %.0f [expr {$cell_area - $frozen_cell_area}]] um2 from the frozen one)"
  }

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "INFO placed_utilization   %.2f %% of the free core area" [expr {100 * $placed_area / $free_area}]]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($aspect - 1.5) <= 0.05}] outline [format "core %.2f x %.2f um, width:height %.3f" \
    [microns [$core dx]] [microns [$core dy]] $aspect]

  # --------------------------------------------------------------------------
  # Pin sides and layers
  # --------------------------------------------------------------------------
  set die_w [$die dx]
  set die_h [$die dy]
  proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides [list west $x east [expr {$::die_w - $x}] south $y north [expr {$::die_h - $y}]]
    set best west
    foreach {name distance} $sides {
      if {$distance < [dict get $sides $best]} {
        set best $name
      }
    }
    return [list $best $x $y]
  }
  # Ring and scan pins over the gap between banks 5 and 6, clock and reset
  # over the gap between banks 4 and 5
  set gap_from [expr {[east [dict get $banks 5]] / double($die_w)}]
  set gap_to   [expr {[west [dict get $banks 6]] / double($die_w)}]
  set clock_from [expr {[east [dict get $banks 4]] / double($die_w)}]
  set clock_to   [expr {[west [dict get $banks 5]] / double($die_w)}]
  set rules [list \
    mbr_*      west  0.0       1.0     \
    gfp_*      west  0.0       0.25    \
    ch_*       east  0.0       1.0     \
    lcas_*     north 0.75      1.0     \
    ring_*     north $gap_from $gap_to \
    scan_*     north $gap_from $gap_to \
    clk        north $clock_from $clock_to \
    rst_n      north $clock_from $clock_to]
  set problems {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend problems "$name unplaced"
      continue
    }
    set matched 0
    foreach {pattern want from to} $rules {
      if {![string match $pattern $name]} {
        continue
      }
      set matched 1
      lassign [side $bterm] got x y
      set along [expr {$want in {north south} ? $x / double($die_w) : $y / double($die_h)}]
      if {$got ne $want || $along < $from || $along > $to} {
        lappend problems "$name on $got at [format %.2f $along]"
      }
      break
    }
    if {!$matched} {
      lappend problems "$name has no rule"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met2 met3}} {
          lappend problems "$name on $layer"
        }
      }
    }
    incr checked
  }
  # ch_ spread over the east edge, channel 0 at the north end
  set channel_y {}
  for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    lappend channel_y [lindex [side [$block findBTerm ch_valid\[$channel_index\]]] 2]
  }
  if {$channel_y ne [lsort -integer -decreasing $channel_y]} {
    lappend problems "channels out of order on the east edge"
  }
  set low_y  [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {expr {[string match ch_* [$bterm getName]] ? [lindex [side $bterm] 2] : $die_h}}]]
  set high_y [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {expr {[string match ch_* [$bterm getName]] ? [lindex [side $bterm] 2] : 0}}]]
  if {$low_y > 0.1 * $die_h || $high_y < 0.9 * $die_h} {
    lappend problems "ch_ pins not spread over the east edge"
  }
  result [expr {[llength $problems] == 0}] pin_sides [expr {[llength $problems] ? [join [lrange $problems 0 5] ", "] : \
    "$checked ports on their planned sides, met2 and met3 only"}]

  # Supply pins: met5 only, and only over the macro rows
  set problems {}
  set supply_boxes 0
  foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "no $name pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_boxes
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach row [list $row_s $row_m $row_n] {
          if {$y > [low [lindex $row end]] && $y < [high [lindex $row end]]} {
            set inside 1
          }
        }
        if {[[$box getTechLayer] getName] ne "met5" || !$inside} {
          lappend problems "$name pin on [[$box getTechLayer] getName] at y [format %.1f [microns $y]]"
        }
      }
    }
  }
  if {$supply_boxes == 0} {
    lappend problems "no supply pin shapes"
  }
  result [expr {[llength $problems] == 0}] supply_pins [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : \
    "$supply_boxes VPWR and VGND pin shapes, all on met5 over the macro rows"}]

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------
  set max_layer ""
  regexp {MAX_ROUTING_LAYER\)\s+(\S+)} $setup_text -> max_layer
  set signal_layers ""
  regexp {set signal_layers\s+(\S+)} $setup_text -> signal_layers
  # A routed database's signal wires are read from the DEF written beside
  # it, whose NETS section must name no layer above met4.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set high_wires 0
  if {$routed > 0} {
    set def_file [file rootname $::env(CHECK_DB)].def
    if {![file readable $def_file]} {
      error "$routed nets are routed, but $def_file is missing"
    }
    set in_nets 0
    set def [open $def_file]
    while {[gets $def text] >= 0} {
      if {[regexp {^NETS } $text]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $text]} {
        set in_nets 0
      } elseif {$in_nets && [regexp {\mmet5\M} $text]} {
        incr high_wires
      }
    }
    close $def
  }
  result [expr {$max_layer eq "met4" && $signal_layers eq "met1-met4" && $high_wires == 0}] routing_layers \
    "flow signal layers '$signal_layers', MAX_ROUTING_LAYER '$max_layer', $routed routed signal nets, $high_wires route lines above met4"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------
  set domain_of [dict create]
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
      if {![string match sky130_fd_sc_hd__sdf* $master]} {
        lappend plain [$inst getName]
      }
      dict set domain_of $inst [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  result [expr {[llength $plain] == 0}] scan_cells [expr {[llength $plain] ? "[llength $plain] flip-flops without scan, e.g. [lindex $plain 0]" : \
    "[dict size $domain_of] flip-flops, all scan cells"}]

  set on_chain [dict create]
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set want [expr {$chain < 8 ? "clk" : "ring_clk"}]
    set scan_in [$block findBTerm scan_in\[$chain\]]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] unconnected"
      lappend lengths 0
      continue
    }
    set loads [scan_loads [$scan_in getNet]]
    set length 0
    set last ""
    while 1 {
      if {[llength $loads] != 1} {
        lappend problems "chain $chain breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on $object"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        lappend problems "chain $chain loops at [$object getName]"
        break
      }
      dict set on_chain $object $chain
      if {[dict get $domain_of $object] ne $want} {
        lappend problems "chain $chain holds [$object getName] of '[dict get $domain_of $object]'"
      }
      incr length
      set last $object
      set loads [scan_loads [[$object findITerm Q] getNet]]
    }
    if {$last ne "" && [first_stage $last]} {
      lappend problems "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
  }
  set missing [expr {[dict size $domain_of] - [dict size $on_chain]}]
  if {$missing > 0} {
    lappend problems "$missing flip-flops on no chain"
  }
  set core_lengths [lrange $lengths 0 7]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "clk chains unbalanced"
  }
  result [expr {[llength $problems] == 0}] scan_chains [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : \
    "nine chains, lengths $lengths, one clock each, every flip-flop on a chain"}]
} message]} {
  result 0 check_floorplan "could not run: $message"
}

if {$failures > 0} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
