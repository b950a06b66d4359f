# CELL AND MACRO VIEWS
# The files are named once, in flow/views.mk, which every make target exports.
proc read_view_libraries {corner {scene ""}} {
  foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

proc read_view_lefs {} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
}
