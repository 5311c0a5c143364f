# ============================================================================
# global_place.tcl   Quick placement and scan for integration checks
# ============================================================================
# place.tcl places for timing and repairs. This one places without either,
# stitches the chains and legalizes, and fails on an illegal macro or a
# supply pin that does not reach the grid, so every landing is held to both.
source flow/setup.tcl
read_db $build/floorplan/$top.odb
design_setup
read_sdc $::env(FLOW_SDC)
file mkdir $build/global

set failures 0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [expr {int(round(0.005 * $dbu))}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {$x1 % $grid != 0 || $y1 % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      puts "FAIL macro $name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}
puts "macros: [llength $boxes] checked"
if {[llength $boxes] != 9} {
  puts "FAIL expected 9 macros, found [llength $boxes]"
  incr failures
}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
source flow/seeds.tcl
load_seeds flow/seeds/release_2_0_registers.txt
global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
set scan_report $build/global/scan_chains.txt
source flow/scan_stitch.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement 500
check_placement

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Checked once every cell sits on a row, because a cell between rows has no
# rail under its pins.
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  } else {
    puts "power grid $net: every supply pin reaches the grid"
  }
}

write_db $build/global/$top.odb

if {$failures > 0} {
  puts "global_place: $failures failures"
  exit 1
}
puts "global_place: no failures"
