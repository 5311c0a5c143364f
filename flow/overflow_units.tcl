# ============================================================================
# overflow_units.tcl   Channel overflow of a bounded route by unit
# ============================================================================
# OVERFLOW_DB is the routed database, OVERFLOW_REPORT the congestion report
# of its bounded route, and OVERFLOW_TABLE the file written. Each overflowing tile with capacity is shared out
# evenly over the nets listed in it. A net is classed by the units of the
# named registers, SRAMs and ports that it joins through buffers and logic,
# because the flat netlist names only the registers by unit. With
# OVERFLOW_FAMILIES set, a second table shares the same overflow out by the
# registers, SRAMs and ports that drive each net, named without bit indices.
read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]
set depth_limit 12

proc unit_of {inst} {
  set first [lindex [split [$inst getName] .] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return ""
}

# Units reached forward from an instance
array set forward {}
proc forward_units {inst depth} {
  global forward depth_limit
  set name [$inst getName]
  if {[info exists forward($name)]} {
    return $forward($name)
  }
  set unit [unit_of $inst]
  if {$unit ne ""} {
    return [list $unit]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list sram]
  }
  if {$depth > $depth_limit} {
    return {}
  }
  set units {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend units port
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set units [concat $units [forward_units [$load getInst] [expr {$depth + 1}]]]
      }
    }
  }
  set forward($name) [lsort -unique $units]
  return $forward($name)
}

# Units reached backward from an instance
array set backward {}
proc backward_units {inst depth} {
  global backward depth_limit
  set name [$inst getName]
  if {[info exists backward($name)]} {
    return $backward($name)
  }
  set unit [unit_of $inst]
  if {$unit ne ""} {
    return [list $unit]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list sram]
  }
  if {$depth > $depth_limit} {
    return {}
  }
  set units {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend units port
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set units [concat $units [backward_units [$driver getInst] [expr {$depth + 1}]]]
      }
    }
  }
  set backward($name) [lsort -unique $units]
  return $backward($name)
}

proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  if {[string match scan_enable* [$net getName]]} {
    return scan_enable
  }
  set sources {}
  set loads {}
  if {[llength [$net getBTerms]] > 0} {
    lappend sources port
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set sources [concat $sources [backward_units [$pin getInst] 0]]
    } elseif {[$pin isInputSignal]} {
      set loads [concat $loads [forward_units [$pin getInst] 0]]
    }
  }
  set sources [lsort -unique $sources]
  set others {}
  foreach unit [lsort -unique $loads] {
    if {[lsearch -exact $sources $unit] < 0} {
      lappend others $unit
    }
  }
  if {[llength $others] == 0} {
    return "within [join $sources +]"
  }
  return "[join $sources +] to [join $others ,]"
}

# Driving register families of a net
proc family_of {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

array set drivers {}
proc driver_families {inst depth} {
  global drivers depth_limit
  set name [$inst getName]
  if {[info exists drivers($name)]} {
    return $drivers($name)
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return [list [family_of $name]]
  }
  if {$depth > $depth_limit} {
    return {}
  }
  set families {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend families "port [family_of [$bterm getName]]"
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set families [concat $families [driver_families [$driver getInst] [expr {$depth + 1}]]]
      }
    }
  }
  set drivers($name) [lsort -unique $families]
  return $drivers($name)
}

proc net_families {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set families {}
  foreach bterm [$net getBTerms] {
    lappend families "port [family_of [$bterm getName]]"
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set families [concat $families [driver_families [$pin getInst] 0]]
    }
  }
  if {[llength $families] == 0} {
    return [list "no register or port within the depth limit"]
  }
  return [lsort -unique $families]
}

# Tiles of the report
set share_of [dict create]
set family_share [dict create]
set total 0.0
set tiles 0
set unparsed 0
set nets {}
set report [open $::env(OVERFLOW_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> listed]} {
    set nets {}
    foreach token [split [string trim $listed] " "] {
      if {[regsub {^net:} $token {} name]} {
        lappend nets $name
      }
    }
  } elseif {[regexp {capacity:(\d+) usage:\d+ overflow:(\d+)} $line -> capacity excess]} {
    if {$capacity == 0} {
      continue
    }
    if {[llength $nets] == 0} {
      incr unparsed
      continue
    }
    incr tiles
    set share [expr {double($excess) / [llength $nets]}]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set class "net not in the database"
      } else {
        set class [net_class $net]
      }
      dict set share_of $class [expr {[dict exists $share_of $class] ? [dict get $share_of $class] + $share : $share}]
      if {$net ne "NULL"} {
        set families [net_families $net]
        set part [expr {$share / [llength $families]}]
        foreach family $families {
          dict set family_share $family [expr {[dict exists $family_share $family] ? [dict get $family_share $family] + $part : $part}]
        }
      }
      set total [expr {$total + $share}]
    }
  }
}
close $report

if {$unparsed > 0} {
  utl::error FLW 60 "$unparsed overflowing tiles of the congestion report list no net"
}

# Table
set rows {}
dict for {class share} $share_of {
  lappend rows [list $class $share]
}
set table [open $::env(OVERFLOW_TABLE) w]
puts $table [format "%-64s %9s %7s" "Nets" "Overflow" "Share"]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 29] {
  lassign $row class share
  puts $table [format "%-64s %9.1f %6.1f%%" $class $share [expr {100.0 * $share / $total}]]
}
puts $table [format "%-64s %9.1f in %d tiles with capacity" "total" $total $tiles]
close $table

if {[info exists ::env(OVERFLOW_FAMILIES)]} {
  set rows {}
  dict for {family share} $family_share {
    lappend rows [list $family $share]
  }
  set table [open $::env(OVERFLOW_FAMILIES) w]
  puts $table [format "%-64s %9s %7s" "Driving registers" "Overflow" "Share"]
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 39] {
    lassign $row family share
    puts $table [format "%-64s %9.1f %6.1f%%" $family $share [expr {100.0 * $share / $total}]]
  }
  puts $table [format "%-64s %9.1f in %d tiles with capacity" "total" $total $tiles]
  close $table
}
