# ROUTED EXTRACTION
# The kit's extraction rules are nominal. Every capacitance is scaled by 1.12 at the slow corner
# and 0.88 at the fast one, as sign-off scales them, and kept at the typical one (each factor
# applies to the extracted values).
# The files are named after the DEF, since the finish stage leaves the router's extraction in
# 6_final.spef. Files newer than the DEF are kept.
set stem [file rootname $::env(STAGE_DEF)]_extracted
if {![file exists ${stem}_typ.spef] || [file mtime ${stem}_typ.spef] < [file mtime $::env(STAGE_DEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${stem}_fast.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  write_spef ${stem}_typ.spef
}
