# ============================================================================
# eco.tcl   GFP pin move and budget repair on the routed base
# ============================================================================
source flow/setup.tcl
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/final"}]
set out  $::env(ECO_DIR)
read_db $base/$top.odb
design_setup
file mkdir $out

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $out/eco.txt w]
proc line {text} {
  puts $::report $text
  flush $::report
  puts $text
}
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The sign-off run of the base leaves one SPEF a corner. Placement estimates
# are made first, so that the nets that the ECO edits are estimated again
# while every other net keeps its extracted values.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/vcat_rx/parasitics"}]
set spef_files [dict create slow $spef_dir/ss_100C_1v60.spef fast $spef_dir/ff_n40C_1v95.spef]
estimate_parasitics -placement
source flow/extract.tcl
define_process_corner -ext_model_index 0 X
if {[file readable [dict get $spef_files slow]] && [file readable [dict get $spef_files fast]]} {
  line "parasitics: sign-off SPEF of the base from $spef_dir"
} else {
  set spef_files [extract_corners $out/base]
  line "parasitics: no sign-off SPEF in $spef_dir, the base is extracted again"
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $::spef_files $corner]
  }
}

# The port budgets need the clock arrivals, and the output loads need the
# second read of the parasitics.
read_parasitics
set ::clock_tree_built 1
read_sdc eco/constraints/vcat_rx_eco_flow.sdc
read_parasitics

# Worst slack and misses of the paths whose budgets changed
set gfp_inputs      [get_ports gfp_*]
set ready_inputs    [get_ports ch_ready*]
set channel_outputs [get_ports {ch_valid* ch_data*}]
proc port_figures {stage} {
  foreach {label direction ports} [list \
    "gfp_ inputs" -from $::gfp_inputs \
    "ch_ready"    -from $::ready_inputs \
    "ch_ outputs" -to   $::channel_outputs] {
    foreach {check corner} {max slow min fast} {
      sta::redirect_string_begin
      report_checks $direction $ports -path_delay $check -corner $corner -format end \
        -group_path_count 100000 -digits 3
      set text [sta::redirect_string_end]
      set slacks [lmap {match slack} [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
      set misses [llength [lsearch -all -regexp $slacks {^-}]]
      set worst  [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      line [format "%-8s %-11s %-5s %-4s worst %7s ns, %3d of %3d endpoints miss" \
        $stage $label [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $misses [llength $slacks]]
    }
  }
}
port_figures before
foreach corner {slow fast} {
  report_checks -to $channel_outputs -path_delay max -corner $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/before_ch_$corner.txt
  report_checks -from [concat $gfp_inputs $ready_inputs] -path_delay max -corner $corner \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/before_inputs_$corner.txt
}

# ----------------------------------------------------------------------------
# Internal paths of the base
# ----------------------------------------------------------------------------
# The repair below is kept to the changed ports, so the paths from registers
# to registers and to clock gates are compared with the base's instead. The
# timer counts the SRAMs among the registers. Every endpoint under the limit
# is kept with its slack, for each check and corner, and the worst slack and
# misses are written for each group.
set clock_gates   [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]
set internal_ends [list registers [all_registers] "clock gates" $clock_gates]
set slack_limit   0.1
proc endpoint_slacks {check corner limit args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay $check -corner $corner -format end \
    -group_path_count 100000 -slack_max $limit -digits 3
  set text [sta::redirect_string_end]
  set slacks [dict create]
  foreach {match pin slack} [regexp -all -inline -line {^(\S+)[ \t].*[ \t](-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
proc internal_slacks {stage} {
  set found [dict create]
  foreach {group ends} $::internal_ends {
    foreach {check corner} {max slow max fast min slow min fast} {
      set slacks [endpoint_slacks $check $corner $::slack_limit -from [all_registers] -to $ends]
      dict set found [list $group $check $corner] $slacks
      set values [dict values $slacks]
      set worst [expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : ">$::slack_limit"}]
      line [format "%-8s %-11s %-5s %-4s worst %7s ns, %4d endpoints miss" $stage $group \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst [llength [lsearch -all -regexp $values {^-}]]]
    }
  }
  return $found
}
proc endpoint_objects {names} {
  set objects {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    lappend objects {*}[expr {[llength $pin] ? $pin : [get_ports $name]}]
  }
  return $objects
}
set base_internal [internal_slacks base]

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------
# Cells by name with master and place, and signal nets by their pins, so
# that every cell and net that the ECO touches can be found afterwards.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set nets_before [net_pins]

# ----------------------------------------------------------------------------
# Fill and decap out
# ----------------------------------------------------------------------------
# Every free site holds fill or decap since the detailed route. Both are
# taken out so that new and resized cells can be legalized.
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
line "fill: $fillers fill and decap cells taken out"
set cells_before [cell_places]

# ----------------------------------------------------------------------------
# Incremental global route from here
# ----------------------------------------------------------------------------
# A base whose route was carried on with overflow has no capacity left, and
# its rerouted nets then detour by up to ten times their length (net28498
# grew from 580 to 6,120 um in a trial). Such a base is rerouted as if every
# edge had room, so that the nets stay direct and the detailed route meets
# the congestion as the base's did.
set overflow_allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED)}]
set capacity [expr {$overflow_allowed ? {-allow_congestion -infinite_cap} : {}}]
route_setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental {*}$capacity

# ----------------------------------------------------------------------------
# GFP pins to the west end of the south edge
# ----------------------------------------------------------------------------
# The base order from north to south is kept from west to east, so the bus
# keeps its order around the south-west corner. Pins go on met2 tracks, as
# on the north edge, with the pitch and span of the base's group, and start
# 10 um inside the core's west edge, clear of the corner. The order is read
# counterclockwise from the north-west corner, so that a second round on
# the ECO's own database keeps it.
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set die_h  [expr {[[$block getDieArea] dy] / double($dbu)}]
set moved {}
foreach bterm [$block getBTerms] {
  if {[string match gfp_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$x < $y ? $die_h - $y : $die_h + $x}]
    lappend moved [list [$bterm getName] $along $x $y \
      [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
  }
}
if {[llength $moved] < 2} {
  utl::error FLW 80 "Found [llength $moved] gfp_ ports, expected a bus"
}
set moved [lsort -real -index 1 $moved]
set span  [expr {[lindex $moved end 1] - [lindex $moved 0 1]}]
set pitch [expr {$span / ([llength $moved] - 1)}]
set first [expr {$core_x + 10.0}]
set last  [expr {$first + $span}]

# The first macro east along the south core edge, with its halo, bounds the
# group, so that every pin is reached from the free strip west of it.
set macro_x [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= [$core yMin]} {
    set halo [$inst getHalo]
    set halo_x [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set macro_x [expr {min($macro_x, ([[$inst getBBox] xMin] - $halo_x) / double($dbu))}]
  }
}
if {$last > $macro_x - 10.0 || $pitch < 2 * 0.46} {
  utl::error FLW 81 [format "GFP pins from %.2f to %.2f um at %.2f um pitch do not fit west of the macro at %.2f um" \
    $first $last $pitch $macro_x]
}

# Pins already on the south edge, from an earlier round, stay where they are.
set on_south 1
foreach pin $moved {
  if {[lindex $pin 3] > [lindex $pin 2]} {
    set on_south 0
  }
}
set pin_report [open $out/pins.txt w]
puts $pin_report [format "%-14s %-6s %9s %9s   %-6s %9s %9s" port base x y ECO x y]
set index 0
foreach pin $moved {
  lassign $pin name position old_x old_y old_layer
  set along [expr {$first + $index * $pitch}]
  set x [expr {round(($along - 0.23) / 0.46) * 0.46 + 0.23}]
  if {!$on_south} {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
  }
  set box [[$block findBTerm $name] getBBox]
  puts $pin_report [format "%-14s %-6s %9.3f %9.3f   %-6s %9.3f %9.3f" $name [$old_layer getName] $old_x $old_y \
    met2 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr index
}
close $pin_report

# On a fully routed design the repair builds its buffer trees from the
# global routes, which on this route do not reach every pin (RSZ-0074).
# The gfp_ nets lose their wires now, so the design no longer counts as
# routed and edited nets are estimated from their placement.
foreach pin $moved {
  set net [[$block findBTerm [lindex $pin 0]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The edits above leave the estimator with stale nets, which the repair
# refuses, so every net is estimated again and the base's extracted values
# are read back over all but the moved ones.
estimate_parasitics -placement
read_parasitics
foreach pin $moved {
  est::estimate_parasitic_net [get_nets [[[$block findBTerm [lindex $pin 0]] getNet] getName]]
}
line [format "pins: %d gfp_ pins %s the south edge, x %.2f to %.2f um, pitch %.2f um" \
  [llength $moved] [expr {$on_south ? "kept on" : "moved to"}] $first $last $pitch]

# ----------------------------------------------------------------------------
# Timing repair of the changed budgets
# ----------------------------------------------------------------------------
# Only paths through the ports whose budgets changed are repaired. The
# base's own misses, which the router's shorts cause, are left as they are,
# so that every change belongs to the revision and the count stays small.
set focus_ports [concat $gfp_inputs $ready_inputs $channel_outputs]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $focus_ports $port] < 0} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $focus_ports $port] < 0} {
    lappend other_outputs $port
  }
}
foreach exception [list [list -from $other_inputs] [list -to $other_outputs]] {
  set_false_path {*}$exception
}

# The setup margin covers the change from placement estimates to the
# routed wires of new buffers, the hold margin that of the base repair.
# Sign-off extracts the slow corner at maximum RC, which the estimates do
# not: on s3's base the ch_ outputs read -0.342 ns at sign-off against
# -0.117 ns in this stage after a repair with 0.1 ns (trial eco5), so the
# setup margin is 0.1 ns plus that gap of 0.225 ns, rounded up.
set setup_margin 0.35
set hold_margin  0.1

# Paths from registers to registers and to clock gates are left out by
# their endpoints. Each one under the margin is a false path for that check,
# unless a changed input also reaches it under the margin. Exceptions from
# every register to every register did the same, but lifting them again
# ran the session out of memory at 47 GB.
set focus_inputs [concat $gfp_inputs $ready_inputs]
proc held_endpoints {check margin} {
  set internal {}
  set focus [dict create]
  foreach corner {slow fast} {
    foreach {group ends} $::internal_ends {
      lappend internal {*}[dict keys [endpoint_slacks $check $corner $margin -from [all_registers] -to $ends]]
    }
    foreach pin [dict keys [endpoint_slacks $check $corner $margin -from $::focus_inputs]] {
      dict set focus $pin 1
    }
  }
  set internal [lsort -unique $internal]
  set held [lmap pin $internal {expr {[dict exists $focus $pin] ? [continue] : $pin}}]
  set ::shared_endpoints($check) [expr {[llength $internal] - [llength $held]}]
  return [endpoint_objects $held]
}
set held [dict create -setup [held_endpoints max $setup_margin] -hold [held_endpoints min $hold_margin]]
dict for {option pins} $held {
  if {[llength $pins]} {
    set_false_path $option -to $pins
  }
}
line [format "scope: %d setup and %d hold endpoints of internal paths held, %d and %d left free for the changed inputs" \
  [llength [dict get $held -setup]] [llength [dict get $held -hold]] $shared_endpoints(max) $shared_endpoints(min)]

# Clock cells, the drivers of clock nets, keep their masters and places.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
line [format "scope: %d clock cells held, setup WNS %.3f ns TNS %.1f ns in scope before repair" \
  [llength $clock_cells] [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Buffer removal is skipped because its slew estimate crashed on the
# routed base (signal 11 in stitchTrees).
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# A slow driver on a failing ch_ path gets a buffer beside it, and the
# setup repair runs again. The repair buffers at the pins of a net, so on
# s6's base an a221oi_4 kept driving 0.088 pF of the base's detoured wire
# at 1.8 ns of slew, and the ch_ outputs stopped at -1.243 ns.
set driver_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set slow_slew     0.5
set slow_drivers  {}
foreach path_end [find_timing_paths -to $channel_outputs -path_delay max -corner slow -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[get_property $pin slew_max] > $slow_slew} {
      lappend slow_drivers $pin
    }
  }
}
set index 0
foreach pin [lsort -unique $slow_drivers] {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell $driver_buffer -net [$pin net] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_driver_buffer_$index -net_name eco_driver_net_$index
  incr index
}
line "drivers: $index buffers beside slow drivers of failing ch_ paths"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
port_figures placed

# ----------------------------------------------------------------------------
# Internal paths made worse
# ----------------------------------------------------------------------------
# With the held endpoints free again, an internal endpoint under the margin
# counts as made worse when it is new there or lost more than the tolerance
# against the base. Only those are repaired. Every other endpoint under the
# margin, the base's own misses among them, is a false path for that repair,
# and flip-flops and clock cells are held.
dict for {option pins} $held {
  if {[llength $pins]} {
    unset_path_exceptions $option -to $pins
  }
}
set internal_margin 0.02
set tolerance       0.005
proc worse_endpoints {stage slacks} {
  set worse {}
  dict for {key ends} $slacks {
    set base [dict get $::base_internal $key]
    dict for {pin slack} $ends {
      if {$slack < $::internal_margin
          && (![dict exists $base $pin] || $slack < [dict get $base $pin] - $::tolerance)} {
        lappend worse [list {*}$key $pin [expr {[dict exists $base $pin] ? [dict get $base $pin] : "none"}] $slack]
      }
    }
  }
  set listing [open $::out/internal_$stage.txt w]
  puts $listing [format "%-11s %-5s %-4s %9s %9s  %s" group check corner base ECO endpoint]
  foreach end [lsort -real -index 5 $worse] {
    lassign $end group check corner pin base slack
    puts $listing [format "%-11s %-5s %-4s %9s %9s  %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
      $corner $base $slack $pin]
  }
  close $listing
  line "$stage: [llength $worse] internal endpoints made worse, listed in internal_$stage.txt"
  return $worse
}
set worse [worse_endpoints placed [internal_slacks placed]]

# Flip-flops are held by making every register master unusable, because
# holding the instances stops hold repair at their pins (RSZ-3009).
set register_cells [get_lib_cells {*/sky130_fd_sc_hd__*df* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr*}]
set registers [lmap cell [all_registers] {sta::sta_to_db_inst $cell}]
set register_masters [lmap inst $registers {$inst getMaster}]
set_dont_use $register_cells
foreach {check option} {max -setup min -hold} {
  set repaired [lsort -unique [lmap end $worse {expr {[lindex $end 1] eq $check ? [lindex $end 3] : [continue]}}]]
  if {[llength $repaired] == 0} {
    continue
  }
  set others {}
  foreach corner {slow fast} {
    lappend others {*}[dict keys [endpoint_slacks $check $corner $internal_margin]]
  }
  set others [endpoint_objects [lmap pin [lsort -unique $others] {expr {$pin in $repaired ? [continue] : $pin}}]]
  if {[llength $others]} {
    set_false_path $option -to $others
  }
  if {$check eq "max"} {
    repair_timing -setup -setup_margin $internal_margin -skip_buffer_removal -skip_last_gasp
  } else {
    repair_timing -hold -hold_margin $internal_margin
  }
  if {[llength $others]} {
    unset_path_exceptions $option -to $others
  }
}
unset_dont_use $register_cells
set_dont_use $::env(DONT_USE_CELLS)
set resized_registers [llength [lsearch -all -exact -not \
  [lmap inst $registers master $register_masters {expr {[$inst getMaster] eq $master}}] 1]]
line "internal repair: $resized_registers flip-flops resized"
worse_endpoints repaired [internal_slacks repaired]
port_figures repaired

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------
# Every cell the repair did not touch is locked, so that only new and
# resized cells move.
set cells_repaired [cell_places]
set status [dict create]
set changed {}
dict for {name place} $cells_repaired {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $name
  }
}
detailed_placement
check_placement -verbose
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# The base's fill abuts some tie cells, so the padding, which only keeps
# new neighbours away, is taken off before the fill goes back.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
line "placement: [llength $changed] new or resized cells legalized"

# ----------------------------------------------------------------------------
# Fill and decap back
# ----------------------------------------------------------------------------
# The free sites are filled in the same way as in the detailed route stage,
# which gives back the base's fill wherever no cell changed.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Each net whose pins changed, moved or were resized loses its wire and is
# routed again. Those nets are found by comparing their pins with the
# snapshot taken before any change.
set nets_after [net_pins]
set rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
line "route: $rerouted nets to route again"

set start [clock seconds]
global_route -end_incremental {*}$capacity -congestion_report_file $out/congestion.rpt
line "global route: [expr {[clock seconds] - $start}] s"

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set_thread_count $route_threads
set start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $end_iteration
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
set violations [expr {[llength $counts] ? [lindex $counts end] : "unknown"}]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
line [format "detailed route: %s violations, %d unrouted nets, %d s on %d threads" \
  $violations [llength $unrouted] [expr {[clock seconds] - $start}] $route_threads]

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

set spef_files [extract_corners $out/$top]
read_parasitics
port_figures routed
worse_endpoints routed [internal_slacks routed]
foreach corner {slow fast} {
  report_checks -to $channel_outputs -path_delay max -corner $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/after_ch_$corner.txt
  report_checks -from [concat $gfp_inputs $ready_inputs] -path_delay max -corner $corner \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/after_inputs_$corner.txt
}
line "stage: [expr {[clock seconds] - $stage_start}] s"
close $report

set summary [open $out/summary.txt w]
puts $summary "[llength $changed] cells changed, $rerouted nets rerouted, $violations route violations"
close $summary
if {[llength $unrouted] > 0 && !$overflow_allowed} {
  utl::error FLW 82 "[llength $unrouted] nets are unrouted, the first [lindex $unrouted 0]"
}
