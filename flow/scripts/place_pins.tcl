# PIN ORDER
# Extracted from the pin order tables of doc/interface.rst by scripts/pin_table.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pin_order $::env(FRE_BUILD)/pin_order.txt
set channel [open $pin_order]
set rows [split [string trim [read $channel]] \n]
close $channel

# PLACEMENT
set listed [dict create]
foreach row $rows {
  if {[llength $row] != 5} {
    error "$pin_order: unparsed line: $row"
  }
  lassign $row edge place name layer position
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_order: $name is no port of [$block getName]"
  }
  dict set listed $name 1
  switch $edge {
    west  { set location [list 0 $position]; set size {0.2 0.024} }
    east  { set location [list $die_width $position]; set size {0.2 0.024} }
    south { set location [list $position 0]; set size {0.024 0.2} }
    north { set location [list $position $die_height]; set size {0.024 0.2} }
    default { error "$pin_order: no such edge: $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    puts "pin [$bterm getName] is not in the pin order"
    incr unplaced
  } elseif {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins left unplaced"
}
puts "pins: [dict size $listed] placed from $pin_order"
