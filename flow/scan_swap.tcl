# ============================================================================
# scan_swap.tcl   Replace every flip-flop by its scan twin
# ============================================================================
# OpenROAD's scan_replace picks the twin with an extra Q_N output (sdfrbp for
# dfrtp), which is larger, so the swap is done here cell by cell. The twin
# keeps the name and connections. SCE and SCD stay open until the chains are
# stitched after global placement, because a scan enable net of 14,000 loads
# makes each timing pass of the placer take many minutes.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master -> kind drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    utl::error FLW 20 "No scan twin for $master ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 21 "$swapped flip-flops replaced by scan flip-flops"
