# ============================================================================
# extract.tcl   Parasitics of the routed layout, one SPEF for each corner
# ============================================================================
# Sourced by the finish stage and the ECO. Each corner is extracted with the
# kit's rules that sign-off reads for it: maximum RC at the slow corner,
# nominal at typical and minimum at fast. The platform's single rule file
# gives nominal wires at every corner: on s13's ECO database the ch_ outputs
# read -0.567 ns at the slow corner with it, -0.800 ns with the maximum
# rules and -0.796 ns with sign-off's own extraction.
set rcx_dir   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
  slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  typ  $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rcx_dir/rules.openrcx.sky130A.min.calibre]
set rcx_names [dict create slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95]

# Writes PREFIX_CORNER.spef for the three corners (PREFIX_ss_100C_1v60.spef
# and so on) and returns a dict from the flow's corner names to the files.
# The caller defines the extraction corner (define_process_corner) once.
proc extract_corners {prefix} {
  set files [dict create]
  dict for {corner rules} $::rcx_rules {
    if {![file readable $rules]} {
      error "extract.tcl: extraction rules $rules are missing"
    }
    extract_parasitics -ext_model_file $rules
    set file ${prefix}_[dict get $::rcx_names $corner].spef
    write_spef $file
    dict set files $corner $file
  }
  return $files
}
