# One corner's libraries, for the sessions that must time as sign-off does,
# one corner at a time (flow/eco_shift.tcl). With both corners loaded, the
# port budgets' helper picks its reference register over both corners and
# picked another register than sign-off did at SS: on run 13's database,
# shift hold from scan_in[7] read -13.9 ps with both corners and -79.9 ps at
# sign-off. FRE_ECO_CORNER names the corner, SS or FF.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set tag $::env(FRE_ECO_CORNER)
if {$tag ni {SS FF}} {
  error "one_corner: FRE_ECO_CORNER is $tag, not SS or FF"
}
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt $tag]
  }
  # the run-time copy in which clock gates pass the clock in shift
  # (flow/scripts/libraries_shift.tcl)
  set seq $::env(FRE_BUILD)/liberty/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  if {![file exists $seq]} {
    error "one_corner: no $seq (make builds it with flow/scripts/icg_liberty.sh)"
  }
  read_liberty $seq
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}
set_thread_count $::env(FRE_THREADS)
