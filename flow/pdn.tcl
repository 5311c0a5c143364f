# ============================================================================
# pdn.tcl   Power grid: met1 rails, met4 straps, met5 over the macro rows
# ============================================================================
# Sourced by floorplan.tcl with the macro rows known (row_s, row_m, row_n).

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
foreach row_y [list $row_s $row_m $row_n] {
  set first [expr {int(ceil(($row_y + 8 - $core_y - $met5_offset) / $met5_pitch))}]
  set last  [expr {int(floor(($row_y + $bank_h - 8 - $met5_pitch / 2 - $core_y - $met5_offset) / $met5_pitch))}]
  add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch \
    -offset [expr {$met5_offset + $first * $met5_pitch}] -number_of_straps [expr {$last - $first + 1}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------
# The rings lie on met3 and met4 inside the macro, so the met5 straps above
# reach their met4 sides by via4.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo "$halo $halo $halo $halo"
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
  foreach row_y [list $::row_s $::row_m $::row_n] {
    if {$y >= $row_y && $y <= $row_y + $::bank_h} {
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
