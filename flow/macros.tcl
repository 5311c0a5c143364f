# ============================================================================
# macros.tcl   Macro rows, halos and gap blockages
# ============================================================================
# Sourced by floorplan.tcl once the core exists.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set bank_master    sky130_sram_2kbyte_1rw1r_32x512_8
set context_master sky130_sram_1kbyte_1rw1r_32x256_8
set slot_gap       27.6
set halo           2.0

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set banks [dict create]
set contexts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {bank[^0-9]*([0-7])} [$inst getName] -> index]} {
      utl::error FLW 1 "No bank number in [$inst getName]"
    }
    dict set banks $index $inst
  } elseif {$master eq $context_master} {
    lappend contexts $inst
  }
}
if {[dict size $banks] != 8 || [llength $contexts] != 1} {
  utl::error FLW 2 "Expected 8 banks and 1 context SRAM, found [dict size $banks] and [llength $contexts]"
}
set context [lindex $contexts 0]

set bank_lib  [[ord::get_db] findMaster $bank_master]
set bank_w    [expr {[$bank_lib getWidth] / double($dbu)}]
set bank_h    [expr {[$bank_lib getHeight] / double($dbu)}]
set context_h [expr {[[$context getMaster] getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Rows and slots
# ----------------------------------------------------------------------------
# Global routing divides the die into 6.9 um cells from the die origin. A
# bank is exactly 99 of them wide, so with its west edge on a cell line no
# routing cell is left part blocked at either side. The gaps are four cells
# (27.6 um) wide, because the trial route of r6 filled every track of the
# three-cell gaps.
set gcell          6.9
set strip_nominal  [expr {($core_w - 3 * $bank_w - 2 * $slot_gap) / 2}]
set first_x        [expr {round(($core_x + $strip_nominal) / $gcell) * $gcell}]
set slot_x {}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend slot_x [expr {$first_x + $slot * ($bank_w + $slot_gap)}]
}
set strip      [expr {$first_x - $core_x}]
set east_strip [expr {$core_x + $core_w - [lindex $slot_x 2] - $bank_w}]

# North and south rows are flush with the core edge, so no short rows
# without taps remain beside them.
set row_s [expr {$core_y}]
set row_n [expr {$core_y + $core_h - $bank_h}]

# The middle row splits the rest into two equal channels, with its top edge
# 0.8 um above a routing cell line like the north row's.
set channel [expr {($core_h - 3 * $bank_h) / 2}]
set top_mid [expr {$row_s + $bank_h + $channel + $bank_h}]
set top_mid [expr {round(($top_mid - 0.8) / $gcell) * $gcell + 0.8}]
set row_m   [expr {$top_mid - $bank_h}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The bank LEF has every port 0 data, mask and low address pin on its south
# edge and the rest of port 0 (clk0, csb0, web0, addr0[8:2]) on its west edge
# 40 to 185 um from that corner. R0 therefore faces port 0 south and MX north.
# Row S is mirrored so that port 0 of banks 0 to 2 faces channel A above it,
# and row N stays R0 so that port 0 of banks 4 to 6 faces channel B below it.
#
# The middle row is pushed to the core edges, so that its free width forms
# one opening between channels A and B instead of two strips and a narrow
# opening. The LCAS tables and the aligner's group logic then gather around
# the opening rather than along the whole of channel B, where in r8 they
# drove 1.10 m of the channel's 1.50 m of horizontal wire. Bank 7 is R180,
# so port 0 faces channel B and its control pins face the gap to the
# context SRAM. Bank 3 is R0, flush east, with port 0 in channel A and its
# control pins facing the opening.
set plan [list \
  0 [lindex $slot_x 0] $row_s MX \
  1 [lindex $slot_x 1] $row_s MX \
  2 [lindex $slot_x 2] $row_s MX \
  7 $core_x $row_m R180 \
  3 [expr {$core_x + $core_w - $bank_w}] $row_m R0 \
  4 [lindex $slot_x 0] $row_n R0 \
  5 [lindex $slot_x 1] $row_n R0 \
  6 [lindex $slot_x 2] $row_n R0]
foreach {index x y orient} $plan {
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient -exact
}

# The context SRAM writes on port 0 (south edge, into channel A) and reads
# on port 1 (north edge, into channel B). It stands one gap east of bank 7,
# mirrored (MY) so that its port 0 address and controls face the opening.
# Its height is 57.6 routing cells, so both long edges cannot sit well.
# The top edge is put 1.4 um above a cell line, which leaves the bottom
# edge 4.1 um above the next line down, with 60 % of that cell free.
set context_x [expr {$core_x + $bank_w + $slot_gap}]
set context_y [expr {$top_mid - 0.8 - $gcell + 1.4 - $context_h}]
place_macro -macro_name [$context getName] -location [list $context_x $context_y] -orientation MY -exact

# ----------------------------------------------------------------------------
# Halos and gap blockages
# ----------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $banks] $context] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The gaps inside a row carry wires only: two in rows S and N, and the one
# between bank 7 and the context SRAM. The one exception is a pocket of
# three rows at the top of the west middle gap of row N, which holds the clk
# root buffer right under the pin, because no other site lies within 350 um
# of the middle of the north edge.
set pocket_rows 3
set gaps [list [list [expr {$core_x + $bank_w}] $row_m $context_x [expr {$row_m + $bank_h}]]]
foreach row_y [list $row_s $row_n] {
  for {set slot 0} {$slot < 2} {incr slot} {
    set x1 [expr {[lindex $slot_x $slot] + $bank_w}]
    set x2 [lindex $slot_x [expr {$slot + 1}]]
    set y2 [expr {$row_y + $bank_h}]
    if {$row_y == $row_n && $slot == 0} {
      set y2 [expr {$y2 - $pocket_rows * 2.72}]
    }
    lappend gaps [list $x1 $row_y $x2 $y2]
  }
}
# Rows are cut at each gap too, so that no tap cell lands there.
foreach gap $gaps {
  lassign [lmap value $gap {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set row_x1  [$box xMin]
    set row_x2  [$box xMax]
    set row_y   [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $row_x1) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$row_x1 + int(ceil(($x2 - $row_x1) / double($pitch))) * $pitch}]
    set right_sites [expr {($row_x2 - $right_x) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

# Every wire through a gap turns into the channel at the gap's mouth, so a
# soft blockage five rows deep keeps the placer's logic out of each mouth.
# Repair buffers may still be legalized there.
set mouth_depth [expr {5 * 2.72}]
foreach gap $gaps {
  lassign $gap x1 y1 x2 y2
  set mouths {}
  if {$y1 > $row_s} {
    lappend mouths [list [expr {$y1 - $mouth_depth}] $y1]
  }
  if {$y2 < $row_n} {
    lappend mouths [list $y2 [expr {$y2 + $mouth_depth}]]
  }
  foreach mouth $mouths {
    lassign $mouth mouth_y1 mouth_y2
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($x1 - $halo) * $dbu)}] [expr {round($mouth_y1 * $dbu)}] \
      [expr {round(($x2 + $halo) * $dbu)}] [expr {round($mouth_y2 * $dbu)}]]
    $blockage setSoft
  }
}

utl::info FLW 3 [format "Macro rows at y %.2f, %.2f, %.2f um; channels %.2f and %.2f um; strips %.2f um" \
  $row_s $row_m $row_n [expr {$row_m - $row_s - $bank_h}] [expr {$row_n - $row_m - $bank_h}] $strip]
