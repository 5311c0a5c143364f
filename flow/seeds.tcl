# ============================================================================
# seeds.tcl   Start positions for global placement
# ============================================================================
# Sourced by place.tcl and global_place.tcl. Global placement from the
# usual start put the register bank and the LCAS sink's member logic in a
# different arrangement for almost every change of the RTL, and the global
# route's overflow followed it (runs/placement_balance.rst). The registers
# therefore start where release 2.0's global placement put them, every
# other cell starts at the core's centre, and the placer skips its own
# initial placement. A register that release 2.0 did not have starts at
# the centre as well.
proc load_seeds {path} {
  set block  [ord::get_db_block]
  set file   [open $path]
  set seeded 0
  set absent 0
  while {[gets $file line] >= 0} {
    if {[string match {#*} $line]} {
      continue
    }
    if {![regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
      utl::error FLW 130 "Unreadable seed line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr absent
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr seeded
  }
  close $file
  if {$seeded == 0} {
    utl::error FLW 131 "No register of $path is in the design"
  }
  utl::info FLW 132 "$seeded registers seeded from $path, $absent of its names not in the design"
}
