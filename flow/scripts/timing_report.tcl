# STAGE REPORT
# Prints worst slack and total negative slack per clock at both corners, the
# area and the worst setup paths grouped by the unit that holds their ends.
proc stage_report {stage} {
  set reports $::env(FRE_BUILD)/reports
  set block [ord::get_db_block]

  foreach {delay label} {max setup min hold} {
    array unset worst
    array unset total
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq "" || $clock eq "NULL" || [catch {get_property $clock name} name]} {
        set name unclocked
      }
      set slack [get_property $path slack]
      if {![info exists worst($name)] || $slack < $worst($name)} {
        set worst($name) $slack
      }
      if {![info exists total($name)]} {
        set total($name) 0.0
      }
      if {$slack < 0} {
        set total($name) [expr {$total($name) + $slack}]
      }
    }
    foreach name [lsort [array names worst]] {
      puts [format "$label %-10s wns %9.1f ps  tns %12.1f ps" $name $worst($name) $total($name)]
    }
  }

  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells %d, cell area %.0f um2, utilization %.1f%%, SLVT %.1f%%" $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

  report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt

  # worst setup endpoints by unit, named by the first two levels of hierarchy
  array unset units
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    set from [get_property [get_property $path startpoint] full_name]
    set to [get_property [get_property $path endpoint] full_name]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![info exists units($key)]} {
      set units($key) [list 0 [get_property $path slack] $from $to]
    }
    lset units($key) 0 [expr {[lindex $units($key) 0] + 1}]
  }
  set file [open $reports/${stage}_units.rpt w]
  foreach key [array names units] {
    lassign $units($key) count slack from to
    puts $file [format "%9.1f ps %5d endpoints  %-40s %s  ->  %s" $slack $count $key $from $to]
  }
  close $file
  exec sort -n -k1 $reports/${stage}_units.rpt -o $reports/${stage}_units.rpt
}

proc unit_of {name} {
  set cell [lindex [split [string map {\\ {}} $name] /] 0]
  set parts [split $cell .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}
