# ECO ROUND EXTRACTION
# The DEF of an ECO round is read and extracted as a routed stage's report does it.
source flow/views.tcl
define_corners slow fast
read_view_libraries slow slow
read_view_libraries fast fast
read_view_lefs
read_def $::env(STAGE_DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/extract_routed.tcl
