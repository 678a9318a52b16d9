# CORNER VIEWS
# Logic and flops in LVT, RVT and SLVT, and the macros by their single view. A session reads one corner,
# SS unless CORNER names another, or every corner that library_corners lists, each under its own
# name.
proc library_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $::env(LIBRARY_DIR)/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    lappend files $::env(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
    lappend files $::env(LIBRARY_DIR)/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
    lappend files $::env(LIBRARY_DIR)/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
    lappend files $::env(LIBRARY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
    lappend files $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  return $files
}

if {[info exists library_corners]} {
  define_corners {*}$library_corners
  foreach library_corner $library_corners {
    foreach file [library_files $library_corner] {
      read_liberty -corner $library_corner $file
    }
  }
} else {
  set library_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  foreach file [library_files $library_corner] {
    read_liberty $file
  }
}
