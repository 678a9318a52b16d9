# SLOW CORNER VIEWS
# Logic and flops in LVT and RVT, macros by their single view.
foreach vt {LVT RVT} {
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
