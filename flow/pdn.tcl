# ============================================================================
# pdn.tcl   Power grid: met1 rails, met4 straps, met5 over the macro rows
# ============================================================================
# Sourced by floorplan.tcl with the macro rows known (row_s, row_m, row_n,
# and row_m_h, the height of the upright middle row).

add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met4 straps are cut around every macro and its halo, so they stand in the
# channels, the strips and the gaps only. Their pitch is 1/26 of the slot
# pitch and a VPWR and VGND pair is centred in each 20 um gap, so every gap
# carries both supplies from the channels and the clock pocket up to the met5
# bands.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

set met4_width   1.6
set met4_spacing 4.0
set met4_pitch   [expr {round(([lindex $slot_x 1] - [lindex $slot_x 0]) / 26.0 * 100) / 100.0}]
set gap_middle   [expr {[lindex $slot_x 0] + $bank_w + $slot_gap / 2}]
set met4_offset  [expr {round(fmod($gap_middle - $met4_width - $met4_spacing / 2 - $core_x, $met4_pitch) * 100) / 100.0}]
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset

# met5 straps lie on the top's pitch and offset (27.2 and 13.6 um from the
# core origin), but only across the three macro rows, because met5 over the
# channels belongs to the top. Each band is the block's supply pins there.
set met5_pitch  27.2
set met5_offset 13.6
# The middle band spans the upright banks' height.
foreach {row_y row_h} [list $row_s $bank_h $row_m $row_m_h $row_n $bank_h] {
  set first [expr {int(ceil(($row_y + 8 - $core_y - $met5_offset) / $met5_pitch))}]
  set last  [expr {int(floor(($row_y + $row_h - 8 - $met5_pitch / 2 - $core_y - $met5_offset) / $met5_pitch))}]
  add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch \
    -offset [expr {$met5_offset + $first * $met5_pitch}] -number_of_straps [expr {$last - $first + 1}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------
# The rings lie on met3 and met4 inside the macro: met4 on the sides that
# run north to south in R0, met3 on the others. The met5 straps above cross
# the met4 sides of the lying macros and reach them by via4. The upright
# banks are left out here and get strips of their own below.
set upright_banks [list [[dict get $banks 7] getName] [[dict get $banks 3] getName]]
set lying_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $upright_banks} {
    lappend lying_macros [$inst getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -instances $lying_macros -halo "$halo $halo $halo $halo"
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# No met5 over the channels
# ----------------------------------------------------------------------------
# pdngen always adds short met5 straps to reach the channel met4 straps,
# which touch no met5 band. Those straps, their via4 cuts and their pins are
# removed, because met5 over the channels belongs to the top. The channel
# straps stay joined by the met1 rails to the strip and gap straps, which
# meet the bands.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc in_band {box} {
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  foreach {row_y row_h} [list $::row_s $::bank_h $::row_m $::row_m_h $::row_n $::bank_h] {
    if {$y >= $row_y && $y <= $row_y + $row_h} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "met5" && ![in_band $box]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {![in_band $box]} {
        odb::dbBox_destroy $box
      }
    }
  }
}
utl::info FLW 40 "$removed met5 shapes outside the macro rows removed"

# ----------------------------------------------------------------------------
# Upright banks
# ----------------------------------------------------------------------------
# A bank turned by a quarter has its met4 ring sides across its ends, parallel
# to the met5 band, and met4 is obstructed under every crossing of its met3
# sides, so no stacked via may land there. Each met4 side therefore gets a
# met5 strip of its own, off the top's pitch, which runs out of the bank to
# the two nearest met4 straps of its net in the core and takes via4 cuts on
# both.
proc find_via {bottom top width height} {
  foreach via [$::block getVias] {
    if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
      continue
    }
    set box [$via getBBox]
    if {[$box getDX] == $width && [$box getDY] == $height} {
      return $via
    }
  }
  utl::error FLW 41 "No $bottom to $top via of [expr {$width / double($::dbu)}] x [expr {$height / double($::dbu)}] um"
}
set met4 [[ord::get_db_tech] findLayer met4]
set met5 [[ord::get_db_tech] findLayer met5]
set strip_half [expr {round(0.8 * $dbu)}]
set rail_via   [find_via met4 met5 [expr {round(1.74 * $dbu)}] [expr {round(1.6 * $dbu)}]]
set strap_via  [find_via met4 met5 [expr {round(1.6 * $dbu)}] [expr {round(1.6 * $dbu)}]]
set via_step   [expr {round(40 * $dbu)}]
set upright_strips 0
foreach name $upright_banks {
  set inst [$block findInst $name]
  set macro [$inst getBBox]
  set east_side [expr {[$macro xMin] == [$core xMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rail
      if {[$layer getName] ne "met4" || [$rail dx] < [$rail dy]} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]

      # Nearest met4 straps of the net outside the bank, on its open side
      set straps {}
      foreach other [$net getSWires] {
        foreach box [$other getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$box getDX]} {
            continue
          }
          if {[$box yMin] > $y - $strip_half || [$box yMax] < $y + $strip_half} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {($east_side && $x > [$macro xMax]) || (!$east_side && $x < [$macro xMin])} {
            lappend straps [list [expr {abs($x - ($east_side ? [$macro xMax] : [$macro xMin]))}] $x]
          }
        }
      }
      set straps [lrange [lsort -integer -index 0 $straps] 0 1]
      if {[llength $straps] < 2} {
        utl::error FLW 42 "[$net getName] strip of $name at y [expr {$y / double($dbu)}] um finds [llength $straps] core straps"
      }
      set reach [expr {$east_side ? [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]] + $strip_half
                                  : [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]] - $strip_half}]
      set x1 [expr {$east_side ? [$rail xMin] : $reach}]
      set x2 [expr {$east_side ? $reach : [$rail xMax]}]
      odb::dbSBox_create $swire $met5 $x1 [expr {$y - $strip_half}] $x2 [expr {$y + $strip_half}] STRIPE

      # Cuts along the rail and on each strap
      for {set x [expr {[$rail xMin] + $strip_half * 2}]} {$x <= [$rail xMax] - $strip_half * 2} {incr x $via_step} {
        odb::dbSBox_create $swire $rail_via $x $y NONE
      }
      foreach strap $straps {
        odb::dbSBox_create $swire $strap_via [lindex $strap 1] $y NONE
      }
      incr upright_strips
    }
  }
}
utl::info FLW 43 "$upright_strips met5 strips over the met4 sides of the upright banks"
