# Extraction of the routed design at each corner
# The technology LEF gives the cuts no resistance, so vias would be extracted
# as ideal. Each cut layer takes the platform's value from setRC.tcl, which
# states it in kilohms.
proc extract_with_vias {spef} {
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  while {[gets $rc line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
