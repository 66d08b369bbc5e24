# HAND-OFF VIEWS
# One session for each corner, so that each timing view carries only its own
# corner's delays. FRE_VIEW_CORNER is SS, TT or FF; the SS session also writes
# the abstract. The constraints are read without their port driving cell,
# which the chip's own driver replaces.
set build $::env(FRE_BUILD)
set views $::env(FRE_VIEWS)
set corner $::env(FRE_VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

read_db $build/7_final.odb
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}
set_thread_count $::env(FRE_THREADS)

# The flow's extraction of the routed layout (one rule set for every corner).
read_spef $build/7_final.spef

set ::clock_tree_built 1
source $views/fre_func_no_driver.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name fre_$corner $views/fre_$corner.lib
puts "views: fre_$corner.lib written"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fre.lef
  puts "views: fre.lef written"
}
