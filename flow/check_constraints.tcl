# CONSTRAINT CHECK
# The SDC is read again from scratch with its messages captured, so a name that matches nothing
# stops the flow, and then every register, port and endpoint must be clocked and constrained.
# Clock pins with several clocks are expected, since clk_core and clk_scan share every register.
# Warnings about constraints that are written so on purpose are accepted by their codes from
# ALLOWED_WARNINGS, which gives its reason where it is set.
source [file join [file dirname [info script]] checks.tcl]
set allowed [expr {[info exists ::env(ALLOWED_WARNINGS)] ? $::env(ALLOWED_WARNINGS) : {}}]
stop_on_warnings "constraints" $allowed {
  delete_clock [all_clocks]
  read_sdc $::env(SDC_FILE)
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
    -generated_clocks
}
