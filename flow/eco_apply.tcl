set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# ECO, SECOND SESSION
# Applies the list of flow/eco.tcl to the routed database, routes the nets of
# the delay cells, fills, writes the final views and extracts them last, since
# extraction drops the router's patch wires.
read_db $build/6_2_route.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CELL CHANGES
proc swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or no cell $master_name"
  }
  $inst swapMaster $master
  incr ::swapped
}

proc delay {pin_name cell} {
  lappend ::delays $pin_name $cell
}

set swapped 0
set delays {}
source $build/7_eco_changes.tcl

# The swaps go in ahead of the incremental global route: every net of a cell
# swapped inside it counts as changed and loses its wire at -end_incremental
# (1,424 nets for the 508 swaps of run 11).
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set changed_nets [dict create]
global_route -start_incremental
foreach {pin_name cell} $delays {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco_apply: no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set changed_nets [[$iterm getNet] getName] 1
  lassign [$iterm getAvgXY] ok x y
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold -net_name eco_hold_net
  dict set changed_nets [[$iterm getNet] getName] 1
}
set delayed [expr {[llength $delays] / 2}]
puts "eco_apply: $swapped cells swapped, $delayed delay cells"

# PLACEMENT OF THE DELAY CELLS
# Only the new cells may move, so every cell placed before stays locked.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# ROUTES OF THE CHANGED NETS
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# HELD NETS
# Read from a database, detailed_route routes every net again: with 16 delay
# cells it assigned tracks to 689,000 wires and stood at 33 GB a fifth of the
# way through its first pass. So every other routed net is held as special
# wiring, which the router takes as fixed shapes. A held net must lose its
# guides for that time, or the router stops with DRT-0218, and its own wire is
# detached, or the router's write-back deletes it. That write-back also ends
# in a segmentation fault (dbITerm::setAccessPoint) while the access points of
# the first route are in the database, so they are removed and the router
# makes its own.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
set held {}
set guides [dict create]
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$delayed == 0 || [$net isSpecial] || $wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $saved
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_detach $wire
  dict set wires [$net getName] $wire
  $net setSpecial
  lappend held $net
}
puts "eco_apply: [dict size $changed_nets] nets to route, [llength $held] nets held"

set report $build/reports/7_eco_route_drc.rpt
file delete $report
if {$delayed > 0} {
  set access_points [$block getAccessPoints]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point $access_points {
    odb::dbAccessPoint_destroy $access_point
  }
  detailed_route -droute_end_iter 20 -output_drc $report -verbose 1
}

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_attach [dict get $wires [$net getName]] $net
  foreach saved [dict get $guides [$net getName]] {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Violations left here go to sign-off as they are, because a second
# detailed_route in this session stops with DRT-0218 on a net that the first
# one held. In the trial the router left one M2 short between a new route and
# a held wire over the input pin of a new delay cell. Both nets, routed again
# in a new session from the written database with the other nets held, came
# out clean.
set left [dict create]
if {[file exists $report]} {
  set file [open $report r]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set left $name 1
    }
  }
  close $file
}
if {[dict size $left] > 0} {
  puts "eco_apply: nets left in a router violation: [join [dict keys $left] {, }]"
}

# FILL
# Fill and decap of both flavours, each beside cells of its own implant.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# VIEWS, then extraction
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
stage_report 7_final
