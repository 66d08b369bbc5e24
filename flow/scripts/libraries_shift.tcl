# Libraries of both corners for the sessions that time scan shift
# (flow/shift_hold.tcl, flow/grt_shift.tcl): as flow/scripts/libraries.tcl,
# with the sequential libraries read from the run-time copies of
# flow/scripts/icg_liberty.sh, so that the registers behind clock gates are
# timed in shift as signoff times them. Read from the kit's own files, they
# were left untimed: run 13's flow saw +13.2 ps of shift hold on the global
# routes where sign-off saw -79.9 ps, at a register behind a gate.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set shift_libs $::env(FRE_BUILD)/liberty
set macros {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $libs/asap7sc7p5t_[format $group $vt $tag]
    }
    set seq $shift_libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    if {![file exists $seq]} {
      error "libraries_shift: no $seq (make builds it with flow/scripts/icg_liberty.sh)"
    }
    read_liberty -corner $corner $seq
  }
  read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach macro $macros {
    read_liberty -corner $corner $libs/$macro.lib
  }
}
set_thread_count $::env(FRE_THREADS)
