# CORNER VIEWS
# Logic and flops in LVT and RVT at one corner a session, SS unless CORNER names another, and
# the macros by their single view.
set library_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT} {
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}

foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
