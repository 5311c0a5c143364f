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

# The middle row stands upright: banks 7 and 3 are turned by a quarter, so
# that each takes 416.54 um of the width instead of 683.10 um, and the
# context SRAM keeps its orientation. The row is centred in the band
# between rows S and N, with the top edges 0.8 um (banks) and 1.4 um
# (context SRAM) above a routing cell line like the north row's. The band
# is 839.72 um high, so the upright banks leave an end channel of about
# 78 um above and below them, and the context SRAM about 221 um.
set band_mid    [expr {($row_s + $bank_h + $row_n) / 2}]
set upright_h   $bank_w
set upright_w   $bank_h
set upright_top [expr {round(($band_mid + $upright_h / 2 - 0.8) / $gcell) * $gcell + 0.8}]
set upright_y   [expr {$upright_top - $upright_h}]
set context_top [expr {round(($band_mid + $context_h / 2 - 1.4) / $gcell) * $gcell + 1.4}]
set context_y   [expr {$context_top - $context_h}]
set end_channel [expr {$upright_y - $row_s - $bank_h}]
# Channel A and channel B are the spaces below and above the middle row; at
# the ends they are the end channels, and between the context SRAM and bank
# 3 they join in the opening.
set row_m       $upright_y
set row_m_h     $upright_h

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The bank LEF has every port 0 data, mask and low address pin on its south
# edge and the rest of port 0 (clk0, csb0, web0, addr0[8:2]) on its west edge
# 40 to 185 um from that corner. R0 therefore faces port 0 south and MX north.
# Row S is mirrored so that port 0 of banks 0 to 2 faces channel A above it,
# and row N stays R0 so that port 0 of banks 4 to 6 faces channel B below it.
#
# The middle row is pushed to the core edges and its banks are turned
# upright, so that its free width forms one opening of about 1,137 um
# between the context SRAM and bank 3, where the LCAS tables and the
# aligner's group logic gather. With the banks lying down the opening was
# 604 um, the LCAS sink spread east along channel B, and channel B's
# horizontal tracks could not carry the through nets (runs/route_h.rst).
# Bank 7 is R90 at the west edge: its port 0 data pins face east, into the
# gap beside the context SRAM, and its port 0 controls face south, into the
# lower end channel. Bank 3 is R270 at the east edge: port 0 data faces
# west, into the opening, and its controls face north, into the upper end
# channel. Port 1 of both, unused but for its tied clock and select, faces
# the core edge.
set plan [list \
  0 [lindex $slot_x 0] $row_s MX \
  1 [lindex $slot_x 1] $row_s MX \
  2 [lindex $slot_x 2] $row_s MX \
  4 [lindex $slot_x 0] $row_n R0 \
  5 [lindex $slot_x 1] $row_n R0 \
  6 [lindex $slot_x 2] $row_n R0]
foreach {index x y orient} $plan {
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient -exact
}

# place_macro checks a turned macro against the core with its unturned
# outline, so the upright banks are placed by their lower-left corner here.
proc place_upright {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
}
set bank3_x [expr {$core_x + $core_w - $upright_w}]
place_upright [dict get $banks 7] $core_x $upright_y R90
place_upright [dict get $banks 3] $bank3_x $upright_y R270

# The context SRAM writes on port 0 (south edge, into channel A) and reads
# on port 1 (north edge, into channel B), mirrored (MY) so that its port 0
# address and controls face the opening. It stands 20 routing cells (138
# um) east of bank 7, because bank 7's data pins face east and its
# half-cycle read missed setup by 0.283 ns through a wire-only gap of 27.6
# um beside the context SRAM. The space between takes cells.
set context_x [expr {$core_x + $upright_w + 20 * $gcell}]
place_macro -macro_name [$context getName] -location [list $context_x $context_y] -orientation MY -exact

# ----------------------------------------------------------------------------
# Halos and gap blockages
# ----------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $banks] $context] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The gaps inside rows S and N carry wires only. The one exception is a
# pocket of three rows at the top of the west middle gap of row N, between
# banks 4 and 5, which holds the pin buffers of clk and rst_n right under
# their pins (flow/pins.tcl), because no other site lies near the north
# edge there.
set pocket_rows 3
set gaps {}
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

# A wire-only area gets a hard blockage, and its rows are cut so that no
# tap cell lands there either.
proc keep_wires_only {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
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
foreach gap $gaps {
  keep_wires_only {*}$gap
}

# The end channels beside bank 3 carry wires only. About 210 nets from the
# opening to the channel FIFOs and ch_ pins pass through each of them, while
# its met3 keeps about 90 tracks after the router's adjustment. With cells
# there, met1 was taken by their pins as well, and the route overflowed at
# the channel's mouths (trial t1 in runs/end_channels.rst).
set end_channels [list \
  [expr {$bank3_x - $halo}] [expr {$row_s + $bank_h}] [expr {$core_x + $core_w}] $upright_y \
  [expr {$bank3_x - $halo}] [expr {$upright_y + $upright_h}] [expr {$core_x + $core_w}] $row_n]
foreach {x1 y1 x2 y2} $end_channels {
  keep_wires_only $x1 $y1 $x2 $y2
}

# The north-west corner beside bank 4 carries wires only. Its one way out
# is the upper end channel above bank 7, about 80 um high, while the ring
# node and register bank cells that gathered there had some 200 nets to the
# rest of the block (runs/placement_flow.rst).
keep_wires_only $core_x $row_n [lindex $slot_x 0] [expr {$core_y + $core_h}]

# So does the south-west corner beside bank 0. Its one way out is the lower
# end channel below bank 7, and the placer, which measures wires straight,
# put there drivers of bank 1's address pins and of the GFP nets, whose
# global routes then crossed bank 0 where it leaves no track.
keep_wires_only $core_x $row_s [expr {[lindex $slot_x 0] - $halo}] [expr {$row_s + $bank_h}]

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

# Every port-0 net of a bank and both ports of the context SRAM arrive at
# one edge of the macro, and repair buffers on those nets were placed in
# the rows along it, so eight rows in front of each pin edge carry wires
# only. Without them, 378 nets left the crowded edges across the SRAMs
# (runs/route_capacity.rst).
set pin_strip [expr {8 * 2.72}]
proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

foreach index {0 1 2} {
  lassign [macro_box [dict get $banks $index]] x1 y1 x2 y2
  keep_wires_only $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $halo + $pin_strip}]
}
foreach index {4 5 6} {
  lassign [macro_box [dict get $banks $index]] x1 y1 x2 y2
  keep_wires_only $x1 [expr {$y1 - $halo - $pin_strip}] $x2 [expr {$y1 - $halo}]
}

lassign [macro_box [dict get $banks 7]] x1 y1 x2 y2
keep_wires_only [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $pin_strip}] $y2
lassign [macro_box [dict get $banks 3]] x1 y1 x2 y2
keep_wires_only [expr {$x1 - $halo - $pin_strip}] $y1 [expr {$x1 - $halo}] $y2

lassign [macro_box $context] x1 y1 x2 y2
keep_wires_only $x1 [expr {$y1 - $halo - $pin_strip}] $x2 [expr {$y1 - $halo}]
keep_wires_only $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $halo + $pin_strip}]

utl::info FLW 3 [format "Macro rows at y %.2f, %.2f (upright), %.2f um; end channels %.2f and %.2f um; opening %.2f um; strips %.2f um" \
  $row_s $upright_y $row_n $end_channel [expr {$row_n - $upright_y - $upright_h}] \
  [expr {$bank3_x - $context_x - [[$context getMaster] getWidth] / double($dbu)}] $strip]
