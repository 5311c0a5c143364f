# ============================================================================
# pins.tcl   Port sides by interface prefix
# ============================================================================
# Sourced by floorplan.tcl after the macros are placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set west_strip_end   [expr {[$core xMin] / double($dbu) + $strip}]
set east_strip_start [expr {[$core xMax] / double($dbu) - $east_strip}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 10 "No port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly from one point of a side to another, in list order,
# each on a routing track: met2 on the north edge, met3 on the west and east.
proc spread_pins {names side from to} {
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    if {$side eq "north"} {
      set x [expr {round(($along - 0.23) / 0.46) * 0.46 + 0.23}]
      place_pin -pin_name $name -layer met2 -location [list $x $::die_h] -pin_size {0.28 1.0} \
        -force_to_die_boundary
    } else {
      set y [expr {round(($along - 0.34) / 0.68) * 0.68 + 0.34}]
      set x [expr {$side eq "west" ? 0 : $::die_w}]
      place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.0 0.3} \
        -force_to_die_boundary
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# West edge: member stream beside channel A, GFP at the lower end
# ----------------------------------------------------------------------------
# Bank 7 stands upright at the west edge, so the member stream enters at the
# lower end channel, below it.
set channel_a_mid [expr {$row_s + $bank_h + $end_channel / 2}]
spread_pins [ports_matching mbr_*] west [expr {$channel_a_mid - 25}] [expr {$channel_a_mid + 25}]
spread_pins [ports_matching gfp_*] west 10 90

# ----------------------------------------------------------------------------
# East edge: eight channels beside the channels and strips, channel 0 north
# ----------------------------------------------------------------------------
set channel_pins {}
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
  lappend channel_pins ch_valid\[$channel_index\] ch_ready\[$channel_index\]
  for {set bit [expr {$channel_index * 32 + 31}]} {$bit >= $channel_index * 32} {incr bit -1} {
    lappend channel_pins ch_data\[$bit\]
  }
}
if {[llength $channel_pins] != [llength [ports_matching ch_*]]} {
  utl::error FLW 11 "ch_ ports differ from eight channels of 34"
}
# Bank 3 stands upright and flush with the east edge in the middle row, so
# channels 0 to 3 take the edge above it and channels 4 to 7 the edge below
# it.
set half [expr {[llength $channel_pins] / 2}]
spread_pins [lrange $channel_pins 0 [expr {$half - 1}]] east [expr {$die_h - 5}] [expr {$upright_y + $upright_h + 8}]
spread_pins [lrange $channel_pins $half end] east [expr {$upright_y - 8}] 5

# ----------------------------------------------------------------------------
# North edge: clock over the west gap, ring and scan over the east gap, LCAS east
# ----------------------------------------------------------------------------
# The ring and scan pins stand over the gap between banks 5 and 6, so their
# wires come down the gap into channel B beside the register bank. At the
# west end they drew the bank into the corner beside bank 4, whose only way
# out is the upper end channel, and its nets crossed banks 4 and 7
# (runs/placement_flow.rst).
set ring_gap_west [expr {[lindex $slot_x 1] + $bank_w}]
set ring_gap_east [lindex $slot_x 2]
set ring_side [concat ring_clk ring_rst_n [ports_matching ring_in_*] [ports_matching ring_out_*] \
  [ports_matching scan_*]]
spread_pins $ring_side north [expr {$ring_gap_west + 3}] [expr {$ring_gap_east - 3}]

# The clock pin stands over the pocket of its pin buffers. From the middle
# of the edge its wire loaded the port's assumed buf_2 driver with 0.067 pF
# and a 0.74 ns edge at the slow corner.
set clock_gap_west [expr {[lindex $slot_x 0] + $bank_w}]
set clock_gap_east [lindex $slot_x 1]
set clock_gap_middle [expr {($clock_gap_west + $clock_gap_east) / 2}]
spread_pins {clk rst_n} north [expr {$clock_gap_middle - 2}] [expr {$clock_gap_middle + 2}]

spread_pins [ports_matching lcas_*] north [expr {$east_strip_start + 4}] [expr {$die_w - 4}]

# Every port must have been found by one of the rules above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "Port [$bterm getName] has no side"
  }
}
