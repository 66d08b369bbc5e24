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

# ABSTRACT
# The chip's buses run in the reserved M7 bands, which the block leaves
# empty, so the abstract obstructs M7 only between them. The tool's own
# abstract, with every layer obstructed, is kept beside it for the check.
if {$corner eq "SS"} {
  file mkdir $build/handoff
  set bloated $build/handoff/fre_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $bands]} {
    error "views: the database holds no reserved M7 bands"
  }

  set rects ""
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_start band_end
    if {$band_start > $x} {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                      [expr {double($band_start) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set x $band_end
  }
  if {$x < [$die xMax]} {
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  set channel [open $bloated]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*LAYER M7 ;\n)\s*RECT[^\n]*\n} $text "\\1$rects" text]} {
    error "views: the abstract has no single M7 obstruction to replace"
  }
  set channel [open $views/fre.lef w]
  puts -nonewline $channel $text
  close $channel
  puts "views: fre.lef written, M7 open over [llength $bands] reserved bands"
}
