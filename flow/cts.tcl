# ============================================================================
# cts.tcl   Trial clock tree on the placed database
# ============================================================================
source flow/setup.tcl
read_db $build/place/$top.odb
design_setup
read_sdc $::env(FLOW_SDC)
file mkdir $build/cts

# ----------------------------------------------------------------------------
# Root buffers beside the clock pins
# ----------------------------------------------------------------------------
# Each clock port is driven by a small cell in its budget, so a long wire from
# the pin to the tree root costs about a nanosecond. A buffer therefore sits
# right under each pin: for clk in the pocket of rows left at the top of the
# west middle gap of row N, for ring_clk in the west strip.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height 2720
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# The port drives a buffer beside the pin, which drives the trunk wire to the
# root buffer of the tree. The tree builder moves that root buffer to the
# middle of its sinks, but never the buffer at the pin.
proc add_clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::root_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  [$inst findITerm A] connect $input
  return $output
}

proc root_buffer {port x y} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set trunk [add_clock_buffer ${port}_pin $x $y $net]
  set root  [add_clock_buffer ${port}_root $x $y $trunk]
  foreach iterm $loads {
    $iterm connect $root
  }
  return $root
}

proc bank_box {index} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"
        && [regexp {bank[^0-9]*([0-7])} [$inst getName] -> number] && $number == $index} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 50 "No bank $index"
}

# The pocket: rows above the row N gap blockage between banks 4 and 5. The
# pin buffer takes the first free stretch of a pocket row beside its tap,
# and any other cell placed there moves down into channel B.
set gap_x1 [[bank_box 4] xMax]
set gap_x2 [[bank_box 5] xMin]
set pocket_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $gap_x1 && [$box xMax] <= $gap_x2 && [$box yMin] >= [[bank_box 5] yMin]} {
    lappend pocket_rows $row
  }
}
if {[llength $pocket_rows] == 0} {
  utl::error FLW 52 "No clock pocket rows in the row N gap"
}
set pocket_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pocket_rows] 0]
set row_box [$pocket_row getBBox]
set tap_x1 [$row_box xMax]
set tap_x2 [$row_box xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]
      || [$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} {
    continue
  }
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    set tap_x1 [expr {min($tap_x1, [$box xMin])}]
    set tap_x2 [expr {max($tap_x2, [$box xMax])}]
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setLocation [$box xMin] [expr {[$row_box yMin] - 40 * $row_height}]
  }
}
set pin_x [expr {$tap_x1 - [$row_box xMin] >= [$root_master getWidth] ? [$row_box xMin] : $tap_x2}]
set clock_root [root_buffer clk $pin_x [$row_box yMin]]
[$block findInst clk_pin] setPlacementStatus FIRM

set ring_pin [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
set ring_x [expr {max([$ring_pin xMin], [$core xMin] + 2000)}]
set ring_root [root_buffer ring_clk $ring_x [expr {[$core yMax] - 2 * $row_height}]]

# ----------------------------------------------------------------------------
# Trunk and tree
# ----------------------------------------------------------------------------
source flow/clock_trunk.tcl

# Sinks are clustered tightly because the channels are narrow.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_args [list -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -clk_nets [join $tree_roots " "]]
if {[info exists ::env(CTS_ARGS)]} {
  lappend tree_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_args

# ----------------------------------------------------------------------------
# Propagated clocks and legal placement
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Tree buffers can land on a macro, so they may move far to a legal site.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement 500
check_placement -verbose
estimate_parasitics -placement
report_clock_latency > $build/cts/clock_latency.txt

write_db $build/cts/$top.odb
