set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/3_pdn.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
read_sdc $::env(FRE_SDC)

# LANE CAPTURE FLOPS
# Each lane's 72 capture flops stand in a column against the west edge, each in
# the row of its pin, so that pin-to-D delays match across the lane. They are
# fixed before the rest is placed around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] $row]
}
set rows [lsort -integer -index 0 $rows]

set edge_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getBBox] xMin] < $core_x + 20 * $dbu} {
    lappend edge_cells [$inst getBBox]
  }
}

proc blocked {x1 y1 x2 y2} {
  global edge_cells
  foreach box $edge_cells {
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set captured 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_data[0-3]} [$bterm getName]]} {
    continue
  }
  set flop NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq "NULL"} {
    puts "lanes: [$bterm getName] drives no capture flop directly"
    continue
  }
  set pin_y [[$bterm getBBox] yMin]
  foreach entry $rows {
    lassign $entry row_y row_x row
    if {$row_y <= $pin_y && $pin_y < $row_y + 270} {
      break
    }
  }
  set width [[$flop getMaster] getWidth]
  set x [expr {$core_x + 1080}]
  while {[blocked $x $row_y [expr {$x + $width}] [expr {$row_y + 270}]]} {
    incr x 540
  }
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y
  $flop setPlacementStatus FIRM
  lappend edge_cells [$flop getBBox]
  incr captured
}
puts "lanes: $captured capture flops placed at their pins"

# GLOBAL PLACEMENT
# Timing-driven, with the ports fixed by the floorplan
global_placement -timing_driven -routability_driven -skip_io -density 0.60 -pad_left 1 -pad_right 1

# SCAN
source $flow/scripts/scan_stitch.tcl

# LEGALIZATION
# Cells that global placement leaves in the blocked strip between the hole
# lists and chunk pair 0 are more than a macro width from a free row.
detailed_placement -max_displacement {60 60}
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_1_gplace.odb
