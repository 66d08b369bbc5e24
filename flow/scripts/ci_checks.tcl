set build $::env(FRE_BUILD)
set flow [file dirname [file dirname [info script]]]

read_db $build/4_1_gplace.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# Each mode is read in a session of its own. A pattern that matches nothing
# shows as an STA warning in the log, which the Makefile rejects.
read_sdc $::env(FRE_SDC)
estimate_parasitics -placement

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode every flop behind a gate would look unclocked. There the case
# analysis on scan_en is lifted, so those flops are clocked by scan_clk as
# sign-off times them, and the scan enable pins, constant in the mode, are
# not counted.
set lifted 0
if {[regexp {shift} [file tail $::env(FRE_SDC)]]} {
  unset_case_analysis [get_ports scan_en]
  set lifted 1
}
check_setup -verbose -unconstrained_endpoints > $build/reports/ci_unconstrained.txt
set file [open $build/reports/ci_unconstrained.txt]
set unconstrained {}
foreach line [split [read $file] \n] {
  if {[regexp {^  (\S+)$} $line -> pin] && !($lifted && [string match */SE $pin])} {
    lappend unconstrained $pin
  }
}
close $file
if {[llength $unconstrained] > 0} {
  puts "ci: FAIL [llength $unconstrained] unconstrained endpoints in [file tail $::env(FRE_SDC)]"
  puts [join [lrange $unconstrained 0 19] \n]
  incr failures
} else {
  puts "ci: every endpoint constrained in [file tail $::env(FRE_SDC)]"
}

# MACROS
# Inside the core, on the manufacturing grid, in an orientation the LEF allows,
# placed and fixed, and clear of every other macro
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$grid > 1 && ($x % $grid || $y % $grid)} {
    puts "ci: FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  if {[lsearch -exact {R0 MY MX R180} [$inst getOrient]] < 0} {
    puts "ci: FAIL macro $name has orientation [$inst getOrient]"
    incr failures
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    puts "ci: FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "ci: FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "ci: [llength $macros] macros checked"

# SUPPLIES
# Every supply pin of every instance is on the net of its kind, and both nets
# form one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 20} {
        puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "ci: FAIL $unconnected supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: FAIL power grid of $net: $message"
    incr failures
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  puts "ci: FAIL placement: $message"
  incr failures
}

if {$failures > 0} {
  error "ci: $failures checks failed"
}
puts "ci: placed database passes"
