# The lanes have a view for each corner (MACRO_LIBS_SLOW and so on), unlike
# the SRAM that the common reader puts into every corner.
proc read_libraries {} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    set libs $::env([string toupper $corner]_LIBS)
    set lane_view $::env(MACRO_LIBS_[string toupper $corner])
    foreach lib [concat $libs $lane_view] {
      read_liberty -corner $corner $lib
    }
  }
}
