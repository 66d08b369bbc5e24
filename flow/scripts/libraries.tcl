set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set macros {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

# CORNERS
# The SRAM views are typical only, so both corners read the same file.
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $libs/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach macro $macros {
    read_liberty -corner $corner $libs/$macro.lib
  }
}
set_thread_count $::env(FRE_THREADS)
