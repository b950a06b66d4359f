source [file join [file dirname [info script]] scan_stitch.tcl]

# CONSTRAINT CHECK AFTER STITCHING
# The chains bring the scan ports into play, which must now be constrained too.
source [file join [file dirname [info script]] checks.tcl]
stop_on_warnings "constraints after stitching" {} {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
    -generated_clocks
}
