set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set round $::env(FRE_ECO_ROUND)
set step $::env(FRE_ECO_STEP)
if {$step ni {check route}} {
  error "eco_clean: FRE_ECO_STEP is $step, not check or route"
}

# ECO, RULE CHECK AND CLEAN-UP
# Each round is a check session and a route session. The router's own rule
# check (drt::check_drc) runs in a box around each net that the ECO routed,
# and each violation that touches such a net has every one of its nets
# routed again, with all other nets held (flow/scripts/eco_hold.tcl): both
# nets then belong to the router, which keeps the corner spacing between them
# that it does not keep against held wiring, but a net routed again can meet
# other held wires: on run 13's database the first round found 6 violations
# and routed 12 nets, and the second found 3 new ones on one of those nets.
# The next round checks around the nets routed again. The two steps need sessions of their own: the
# router keeps the design that the check loaded, in which no net is held, and
# a route after a check in one session routed every net (32 GB, 9 minutes for
# a tenth of its first pass); and a second detailed_route in a session stops
# with DRT-0218 on a net that the first one held.
read_db $build/7_eco_route.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/eco_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]


# ROUTE AGAIN
proc route_step {build round} {
  set block [ord::get_db_block]
  set eco_nets [dict create]
  set file [open $build/7_eco_nets.txt r]
  while {[gets $file name] >= 0} {
    if {$name ne ""} { dict set eco_nets $name 1 }
  }
  close $file
  set reroute [dict create]
  set file [open $build/7_eco_clean_nets.txt r]
  while {[gets $file name] >= 0} {
    if {$name ne ""} { dict set reroute $name 1 }
  }
  close $file
  if {[dict size $reroute] == 0} {
    error "eco_clean: round $round: no net to route in 7_eco_clean_nets.txt"
  }
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_clean: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held [eco_hold::hold $block $reroute]
  puts "eco_clean: round $round: [dict size $reroute] nets to route, $held nets held"
  eco_hold::clear_access_points $block
  detailed_route -droute_end_iter 20 -output_drc $build/reports/7_eco_clean_${round}_route.rpt -verbose 1
  eco_hold::release
  set file [open $build/7_eco_nets.txt a]
  foreach name [dict keys $reroute] {
    if {![dict exists $eco_nets $name]} {
      puts $file $name
    }
  }
  close $file
  write_db $build/7_eco_route.odb
}

if {$step eq "route"} {
  route_step $build $round
  exit
}

# CHECK
# The first round checks around every net that the ECO routed; each later
# round only around the nets that the round before routed again, since no
# other wire has moved.
set eco_nets [dict create]
set file [open [expr {$round == 1 ? "$build/7_eco_nets.txt" : "$build/7_eco_clean_nets.txt"}] r]
while {[gets $file name] >= 0} {
  if {$name ne ""} {
    dict set eco_nets $name 1
  }
}
close $file
set status $build/7_eco_clean.status
file delete $status

# BOXES
# Each ECO net's terminals, 2 um around, merged where they overlap.
set boxes [eco_hold::net_boxes $block [dict keys $eco_nets]]

# RULE CHECK
set found 0
set touching 0
set reroute [dict create]
set index 0
foreach box $boxes {
  set report $build/reports/7_eco_clean_${round}_[incr index].rpt
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco_clean_${round}_$index
  # The report may be left out when the box holds no violation; the
  # check's marker count tells the two apart.
  set category [$block findMarkerCategory eco_clean_${round}_$index]
  if {$category eq "NULL"} {
    error "eco_clean: the rule check left no marker category for box $box"
  }
  set markers [$category getMarkerCount]
  if {![file exists $report]} {
    if {$markers > 0} {
      error "eco_clean: the rule check found $markers markers in box $box but wrote no report"
    }
    continue
  }
  set violations [eco_hold::report_violations $block $report]
  if {[llength $violations] != $markers} {
    error "eco_clean: [llength $violations] violations read from $report, $markers markers counted"
  }
  foreach violation $violations {
    lassign $violation type names
    incr found
    set ours 0
    foreach name $names {
      if {[dict exists $eco_nets $name]} {
        set ours 1
      }
    }
    if {!$ours} {
      continue
    }
    incr touching
    puts "eco_clean: round $round: $type between [join $names { and }]"
    foreach name $names {
      dict set reroute $name 1
    }
  }
}
puts [format "eco_clean: round %d: %d boxes, %d violations, %d of them on ECO nets, %d nets to route again" \
  $round [llength $boxes] $found $touching [dict size $reroute]]

if {$touching == 0} {
  set file [open $status w]
  puts $file clean
  close $file
} else {
  set file [open $status w]
  puts $file "found $touching"
  close $file
}
set file [open $build/7_eco_clean_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $file $name
}
close $file
