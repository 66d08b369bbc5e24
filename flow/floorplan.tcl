set platform $::env(PLATFORM_DIR)
set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
source $flow/scripts/libraries.tcl
read_verilog $build/1_base.v
link_design fre
source $flow/scripts/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# The core holds the synthesized cells and the macros at 52% utilization with
# an aspect of 1.5. Heights are multiples of 2.16 um, which is eight rows and
# 45 M4 tracks, so macros placed from the core edges keep their pins on track.
# The height is rounded to the nearest step, which keeps the utilization
# within about half a point of 52%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 2.16
if {$::env(FRE_DIE_SIZE) ne ""} {
  lassign $::env(FRE_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
} else {
  set core_area [expr {($cell_area + $macro_area) / 0.52}]
  set core_height [expr {round(sqrt($core_area / 1.5) / 2.16) * 2.16}]
  set core_width [expr {floor(1.5 * $core_height / 0.432) * 0.432}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "die: %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# SCAN FLOPS
source $flow/scripts/scan_swap.tcl
read_sdc $::env(FRE_SDC)

# ROWS AND TRACKS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Found by master and by the end of the instance name. Columns follow the data
# from west to east: keys and context, the lookup channel, hole lists, then the
# chunk buffer pairs around the writer and emitter channel. A west-facing pin
# edge is R0, an east-facing one MY.
proc find_macro {master suffix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${suffix}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named *$suffix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set scale [expr {$die_width / 290.0}]
set x_keys [snap [expr {56 * $scale}] 0.432]
set x_pair0 [snap [expr {166 * $scale}] 0.432]
set x_pair1 [snap [expr {239 * $scale}] 0.432]

# Neighbouring macros stand 2.16 um apart. Where two stacked macros abutted,
# a pin 48 nm above the upper one's lower edge broke the M4 spacing to the
# lower one's obstruction. The gap is one row group, so every macro stays on
# the M4 track grid, and the halos leave no rows in it.
set gap 2.16

# The hole lists stand back to back with chunk pair 0, a gap apart.
set x_holes [expr {floor(($x_pair0 - $gap - 33.25) / 0.432) * 0.432}]
set core_top [expr {$margin + $core_height}]
set ram_height 46.8
set chunk_height 84.0

# keys and context stacked in the middle of the core height
set y [snap [expr {$margin + ($core_height - 3 * $ram_height - 2 * $gap) / 2}] 0.048]
foreach suffix {u_key0 u_context u_key1} {
  put_macro [find_macro fakeram7_64x256 $suffix] $x_keys $y MY
  set y [expr {$y + $ram_height + $gap}]
}

# hole lists facing them
set y [snap [expr {$margin + ($core_height - 2 * $ram_height - $gap) / 2}] 0.048]
set y_holes $y
foreach suffix {u_hole0 u_hole1} {
  put_macro [find_macro fakeram7_64x256 $suffix] $x_holes $y R0
  set y [expr {$y + $ram_height + $gap}]
}

# Chunk pairs stand flush with the north core edge, because centring them
# would leave rows under 14 um at both ends.
set y_north [expr {$core_top - $chunk_height}]
set y_south [expr {$core_top - 2 * $chunk_height - $gap}]
put_macro [find_macro fakeram7_256x256 u_chunk0] $x_pair0 $y_north MY
put_macro [find_macro fakeram7_256x256 u_chunk1] $x_pair0 $y_south MY
put_macro [find_macro fakeram7_256x256 u_chunk2] $x_pair1 $y_north R0
put_macro [find_macro fakeram7_256x256 u_chunk3] $x_pair1 $y_south R0

# Link and free-list regfiles stand in the middle of the chunk channel, so that
# both chunk pin edges keep their routing, the link list at its south end.
set channel_west [expr {$x_pair0 + 33.25}]
set x_regfile [snap [expr {($channel_west + $x_pair1 - 8.36) / 2}] 0.432]
# The free-list regfile draws 8.5 mW on 281 um2. Flush with the north edge it
# stood 30 um beyond the last row of VSS bumps and dropped 5% on VSS, so it
# stands 14 row groups lower, its centre near that row (y = 150 um).
put_macro [find_macro fakeregfile_128x64 u_free] $x_regfile [expr {$core_top - 33.6 - 14 * 2.16}] R0
put_macro [find_macro fakeregfile_128x64 u_link] $x_regfile $y_south R0

# TAPS
# The 2 um halo keeps rows, and so cells, off the macro edges.
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
source $flow/scripts/place_pins.tcl

# M7 RESERVATION
# The chip's buses take a third of the M7 tracks over the block: 16 tracks in
# every 48, from the south to the north die edge. Band edges fall midway
# between tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch 0.064
set period [expr {48 * $track_pitch}]
set reserved [expr {16 * $track_pitch}]
set bands 0
for {set x [expr {$period - $reserved - $track_pitch / 4}]} {$x + $reserved <= $die_width} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + $reserved) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr bands
}
puts "m7: $bands reserved bands of $reserved um every $period um"

write_db $build/2_floorplan.odb
write_sdc $build/2_floorplan.sdc
