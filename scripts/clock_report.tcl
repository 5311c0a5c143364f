# ============================================================================
# clock_report.tcl   Clock insertion delay and skew over every sink
# ============================================================================
# Run as: CLOCK_DB=build/flow/final/vcat_rx.odb openroad -no_init -exit scripts/clock_report.tcl
# A routed database is timed on the slow-corner SPEF that the finish stage
# writes beside it. CLOCK_PARASITICS=estimated times a placed database, such
# as the clock tree stage's, on placement estimates instead.
# The limits default to the specification's 3.5 ns and 0.6 ns and the clock
# nets' 0.75 ns edge, and can be set by CLOCK_INSERTION_LIMIT,
# CLOCK_SKEW_LIMIT and CLOCK_SLEW_LIMIT.
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set slew_limit      [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.75}]
set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {[catch {
  if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    error "no readable database in CLOCK_DB"
  }
  source flow/setup.tcl
  source flow/extract.tcl
  read_db $::env(CLOCK_DB)
  design_setup

  # Arrivals are taken at the slow corner with the constraints' derates,
  # where the specification sets both limits. Estimated clock wires run on
  # met3 across and met4 up and down, as routed.
  set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extracted"}]
  if {$parasitics eq "extracted"} {
    set spef [file rootname $::env(CLOCK_DB)]_[dict get $rcx_names slow].spef
    if {![file readable $spef]} {
      error "no readable slow-corner SPEF $spef"
    }
    read_spef -corner slow $spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    read_spef -corner slow $spef
    set source "extracted parasitics $spef"
  } elseif {$parasitics eq "estimated"} {
    foreach corner {slow fast} {
      set_wire_rc -clock -layers {met3 met4} -corner $corner
    }
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set source "parasitics estimated from the placement"
  } else {
    error "CLOCK_PARASITICS is $parasitics, expected extracted or estimated"
  }
  puts "INFO database $::env(CLOCK_DB), $source, constraints $::env(FUNC_SDC) with their derates, slow corner"

  # --------------------------------------------------------------------------
  # Sinks: flip-flop clock pins and SRAM clock pins
  # --------------------------------------------------------------------------
  # The banks' unused port-1 clocks are held low by a tie cell and are no sinks
  proc tied {net} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  set block [ord::get_db_block]
  set sinks [dict create]
  set unclocked {}
  set macro_sinks 0
  set tied_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set names {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match clk* [[$iterm getMTerm] getName]]} {
          if {[tied [$iterm getNet]]} {
            incr tied_pins
            continue
          }
          lappend names [[$iterm getMTerm] getName]
        }
      }
    } elseif {[regexp {__s?e?df} [$master getName]]} {
      lappend names CLK
    }
    foreach name $names {
      set pin [get_pins "[$inst getName]/$name"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        lappend unclocked [$inst getName]/$name
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict lappend sinks [get_name $clocks] [list $arrival [$inst getName]/$name]
      if {[$master isBlock]} {
        incr macro_sinks
      }
    }
  }
  result [expr {[llength $unclocked] == 0 && [dict size $sinks] > 0}] clocked_sinks \
    "[expr {[llength [concat {*}[dict values $sinks]]]}] sinks ($macro_sinks SRAM clock pins, $tied_pins held low), [llength $unclocked] without one clock[expr {[llength $unclocked] ? ", e.g. [lindex $unclocked 0]" : ""}]"

  # --------------------------------------------------------------------------
  # Insertion delay and skew per clock
  # --------------------------------------------------------------------------
  foreach clock [lsort [dict keys $sinks]] {
    set sorted [lsort -real -index 0 [dict get $sinks $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "INFO %-8s %6d sinks  earliest %.3f ns at %s" $clock [llength $sorted] $earliest $earliest_pin]
    puts [format "INFO %-8s %6s        latest   %.3f ns at %s" $clock "" $latest $latest_pin]
    result [expr {$latest < $insertion_limit}] "insertion_delay $clock" \
      [format "%.3f ns, limit %.3f ns" $latest $insertion_limit]
    result [expr {$skew < $skew_limit}] "skew $clock" \
      [format "%.3f ns, limit %.3f ns" $skew $skew_limit]
  }

  # --------------------------------------------------------------------------
  # Edges on the clock nets, port nets included
  # --------------------------------------------------------------------------
  # The timer leaves the pins of a propagated clock out of its own slew
  # check, so every pin of a clock net is held to the limit here.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  foreach port {clk ring_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
  }
  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [lsort -unique $clock_nets] {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      incr pins
      if {$slew > $slew_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  result [expr {$pins > 0 && $over == 0}] clock_net_slew \
    [format "%d pins on %d clock nets, %d over %.2f ns, worst %.3f ns at %s" \
      $pins [llength [lsort -unique $clock_nets]] $over $slew_limit $worst $worst_pin]
} message]} {
  result 0 clock_report "could not run: $message"
}

if {$failures > 0} {
  puts "clock_report: $failures check(s) failed"
  exit 1
}
puts "clock_report: all checks passed"
exit 0
