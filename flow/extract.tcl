source [file join [file dirname [info script]] platform.tcl]

read_db [file join $results route.odb]

# one SPEF for each corner, with its couplings
set rules [file join $platform_dir rcx_patterns.rules]
foreach corner $::env(EXTRACT_CORNERS) {
  if {![dict exists $extract(models) $corner]} {
    error "the settings give no extraction model for the corner $corner"
  }
  define_process_corner -ext_model_index [dict get $extract(models) $corner] $corner
  extract_parasitics -ext_model_file $rules
  write_spef [file join $results final_$corner.spef]
}
