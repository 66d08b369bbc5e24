set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
source $flow/scripts/eco_hold.tcl
set step [expr {[info exists ::env(FRE_PATCH_STEP)] ? $::env(FRE_PATCH_STEP) : "plan"}]

# ECO, CORNER PATCHES
# The router keeps no corner spacing between its new wires and held ones
# (flow/scripts/eco_hold.tcl), and the clean-up rounds of flow/eco_clean.tcl
# can leave such violations on ECO nets. Each one left is mended by extending
# one of its two wire ends along the track, past the other corner, so that the
# ends run side by side at the track spacing. Every extension is tried in a
# session of its own, since the router's rule check keeps the design that it
# loaded first and does not see a later edit; the shortest one that clears
# its violation and makes no new one in a box 1.5 um around it is kept.

# PATCH FILES
# One patch a line: net, layer and the two end points of a wire of the
# layer's width, written as a plain path so that it survives the DEF and the
# extraction.
proc add_patches {block file} {
  set tech [ord::get_db_tech]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco_patch: no routed net $name or no layer $layer_name for the patch $line"
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
  }
  close $channel
}

# RULE-CHECK REPORTS
# Each violation as {type layer x1 y1 x2 y2 {net ...}}, in database units.
proc read_markers {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set named [eco_hold::report_violations $block $report]
  set places {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend places [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    } elseif {[regexp {^\s*bbox} $line]} {
      error "eco_patch: unparsed line in $report: $line"
    }
  }
  close $channel
  if {[llength $places] != [llength $named]} {
    error "eco_patch: [llength $named] violations and [llength $places] boxes in $report"
  }
  set markers {}
  foreach item $named place $places {
    lassign $item type names
    lappend markers [list $type {*}$place $names]
  }
  return $markers
}

# CHECK SESSION
if {$step eq "check"} {
  set try $::env(FRE_PATCH_TRY)
  read_db $build/7_eco_route.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  add_patches $block $try.patches
  set channel [open $try.boxes r]
  set boxes [read $channel]
  close $channel
  set result [open $try.result w]
  set index 0
  foreach box $boxes {
    set report $try.[incr index].rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name patch_$index
    set category [$block findMarkerCategory patch_$index]
    if {$category eq "NULL"} {
      error "eco_patch: the rule check left no marker category for box $box"
    }
    set count [$category getMarkerCount]
    if {![file exists $report]} {
      if {$count > 0} {
        error "eco_patch: the rule check found $count markers in box $box but wrote no report"
      }
      continue
    }
    set markers [read_markers $block $report]
    if {[llength $markers] != $count} {
      error "eco_patch: [llength $markers] violations read from $report, $count markers counted"
    }
    foreach marker $markers {
      puts $result [list $marker]
    }
  }
  puts $result end
  close $result
  exit
}

# Runs one check session for each {patches boxes} job, up to FRE_THREADS at a
# time, and returns the violations of each. A check of every ECO box took
# 43 GB at 12 threads, so the sessions share out 8 threads at most.
proc run_checks {jobs} {
  set folder $::build/patch
  file mkdir $folder
  set running {}
  set tries {}
  set threads [expr {max(1, min(8, $::env(FRE_THREADS)) / min([llength $jobs], $::env(FRE_THREADS)))}]
  foreach job $jobs {
    lassign $job patches boxes
    set try $folder/try_[incr ::tries]
    foreach suffix {patches boxes result log} {
      file delete $try.$suffix
    }
    set channel [open $try.patches w]
    foreach patch $patches { puts $channel $patch }
    close $channel
    set channel [open $try.boxes w]
    puts $channel $boxes
    close $channel
    set ::env(FRE_PATCH_STEP) check
    set ::env(FRE_PATCH_TRY) $try
    if {[llength $running] >= $::env(FRE_THREADS)} {
      finish_check [lindex $running 0]
      set running [lrange $running 1 end]
    }
    lappend running [list [open |[list [info nameofexecutable] -no_init -threads $threads -exit $::flow/eco_patch.tcl >& $try.log] w] $try]
    lappend tries $try
  }
  foreach item $running {
    finish_check $item
  }
  set results {}
  foreach try $tries {
    set channel [open $try.result r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
      error "eco_patch: $try.result is incomplete"
    }
    lappend results [lmap line [lrange $lines 0 end-1] { lindex $line 0 }]
  }
  return $results
}

proc finish_check {item} {
  lassign $item channel try
  if {[catch {close $channel} message]} {
    error "eco_patch: the check session $try failed ($message); see $try.log"
  }
}

# SHAPES
# Metal boxes of a net on one layer, wires and via ends alike.
proc net_boxes_on {net layer_name} {
  set boxes {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $iterator [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        }
      } elseif {[[odb::dbShape_getTechLayer $shape] getName] eq $layer_name} {
        set box [odb::dbShape_getBox $shape]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# CANDIDATES
# For each net of a corner violation, each wire or via end of the layer's
# width that meets the marker is extended along the track by one of the
# lengths below.
set lengths {10 20 30 40 50 60 80 100 120 140}
proc candidates {block marker} {
  lassign $marker type layer_name mx1 my1 mx2 my2 names
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set low $my1; set high $my2
  } else {
    set low $mx1; set high $mx2
  }
  set found {}
  foreach name $names {
    foreach box [net_boxes_on [$block findNet $name] $layer_name] {
      lassign $box x1 y1 x2 y2
      if {$x2 < $mx1 - 1 || $x1 > $mx2 + 1 || $y2 < $my1 - 1 || $y1 > $my2 + 1} continue
      if {$vertical} {
        lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
      } else {
        lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
      }
      if {$across2 - $across1 != $width} continue
      set centre [expr {($across1 + $across2) / 2}]
      foreach length $::lengths {
        set ends {}
        if {$along2 >= $low - 1 && $along2 <= $high + 1} {
          lappend ends [list [expr {$along2 - $half}] [expr {$along2 + $length - $half}]]
        }
        if {$along1 >= $low - 1 && $along1 <= $high + 1} {
          lappend ends [list [expr {$along1 - $length + $half}] [expr {$along1 + $half}]]
        }
        foreach end $ends {
          lassign $end from to
          if {$vertical} {
            set patch [list $name $layer_name $centre $from $centre $to]
          } else {
            set patch [list $name $layer_name $from $centre $to $centre]
          }
          lappend found [list $length $patch]
        }
      }
    }
  }
  return [lmap item [lsort -integer -index 0 [lsort -unique $found]] { lindex $item 1 }]
}

proc without {markers removed} {
  set out {}
  foreach marker $markers {
    if {[lsearch -exact $removed $marker] < 0} {
      lappend out $marker
    }
  }
  return $out
}

proc subset {markers of} {
  foreach marker $markers {
    if {[lsearch -exact $of $marker] < 0} {
      return 0
    }
  }
  return 1
}

# FIND
set channel [open $build/7_eco_clean.status r]
set status [string trim [read $channel]]
close $channel
if {$status eq "clean"} {
  puts "eco_patch: the clean-up left no violation on ECO nets"
  exit
}
read_db $build/7_eco_route.odb
set block [ord::get_db_block]
set eco_nets [dict create]
set channel [open $build/7_eco_nets.txt r]
while {[gets $channel name] >= 0} {
  if {$name ne ""} { dict set eco_nets $name 1 }
}
close $channel
set tries 0
set boxes [eco_hold::net_boxes $block [dict keys $eco_nets]]
set initial [lindex [run_checks [list [list {} $boxes]]] 0]
set targets {}
foreach marker $initial {
  foreach name [lindex $marker end] {
    if {[dict exists $eco_nets $name]} {
      lappend targets $marker
      break
    }
  }
}
puts "eco_patch: [llength $boxes] boxes, [llength $initial] violations, [llength $targets] of them on ECO nets"

# TRY
set accepted {}
set fixed {}
set left {}
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
foreach target $targets {
  lassign $target type layer_name mx1 my1 mx2 my2 names
  set options [candidates $block $target]
  if {$type ne "Corner Spacing" || ![llength $options]} {
    puts "eco_patch: no patch for $type on $layer_name between [join $names { and }] at [expr {$mx1 / 1000.0}] [expr {$my1 / 1000.0}]"
    lappend left $target
    continue
  }
  set box [list [expr {$mx1 - $margin}] [expr {$my1 - $margin}] [expr {$mx2 + $margin}] [expr {$my2 + $margin}]]
  set jobs [list [list $accepted [list $box]]]
  foreach option $options {
    lappend jobs [list [concat $accepted [list $option]] [list $box]]
  }
  set results [run_checks $jobs]
  set before [lindex $results 0]
  if {[lsearch -exact $before $target] < 0} {
    puts "eco_patch: $type between [join $names { and }] already cleared by an earlier patch"
    lappend fixed $target
    continue
  }
  set allowed [without $before [list $target]]
  set chosen ""
  foreach option $options after [lrange $results 1 end] {
    if {[subset $after $allowed]} {
      set chosen $option
      break
    }
  }
  if {$chosen eq ""} {
    puts "eco_patch: none of [llength $options] patches clears $type on $layer_name between [join $names { and }] at [expr {$mx1 / 1000.0}] [expr {$my1 / 1000.0}]"
    lappend left $target
    continue
  }
  lappend accepted $chosen
  lappend fixed $target
  puts "eco_patch: $type on $layer_name between [join $names { and }] at [expr {$mx1 / 1000.0}] [expr {$my1 / 1000.0}]: patch $chosen"
}

# CONFIRM
# All patches together, over every box of the first check: no violation may
# be new, and the ones left on ECO nets go to sign-off.
set final [lindex [run_checks [list [list $accepted $boxes]]] 0]
set allowed [without $initial $fixed]
if {![subset $final $allowed]} {
  error "eco_patch: the patches together make violations that the first check did not find: [without $final $allowed]"
}
set remaining 0
foreach marker $final {
  foreach name [lindex $marker end] {
    if {[dict exists $eco_nets $name]} {
      incr remaining
      break
    }
  }
}
puts "eco_patch: [llength $accepted] patches, [llength $final] violations, $remaining of them on ECO nets"
set channel [open $build/7_eco_patches.txt w]
foreach patch $accepted { puts $channel $patch }
close $channel
set channel [open $build/7_eco_clean.status w]
puts $channel [expr {$remaining ? "found $remaining" : "clean"}]
close $channel
add_patches $block $build/7_eco_patches.txt
write_db $build/7_eco_route.odb
