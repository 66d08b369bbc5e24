set passed 0
set failed 0

# Runs a command and prints its output. A step that is expected to fail must fail with a line that
# matches its pattern, so that a crash is never taken for a catch.
proc step {name expected args} {
    puts "== $name"
    set status [catch {exec -ignorestderr {*}$args 2>@1} output]
    puts $output
    if {$expected eq ""} {
        set good [expr {!$status}]
        set why "exited with an error"
    } else {
        set good [expr {$status && [regexp -line -- $expected $output]}]
        set why [expr {$status ? "failed without a line matching '$expected'" : "passed, and was expected to fail"}]
    }
    if {$good} {
        puts "PASS $name"
        incr ::passed
    } else {
        puts "FAIL $name: $why"
        incr ::failed
    }
}

set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/flow"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set reports [expr {[info exists env(SIGNOFF_OUT)] ? $env(SIGNOFF_OUT) : "build/signoff"}]
set placed $build/4_1_gplace.odb

# FUNCTION
step function "" signoff run signoff/fre.toml --only lock,design,bench,coverage,mutants -j $threads --out $reports/ci_function

# FLOW THROUGH GLOBAL PLACEMENT
step flow "" make ci-place

# CONSTRAINTS ON THE PLACED DATABASE
step early "" signoff run signoff/fre.toml --early $placed -j $threads --out $reports/ci_early

# OWN CHECKS
step xprop "" make check-xprop
step "xprop case" "" make check-xprop-case
step "scan case" "" make check-scan-case
step "scan hold proof" "" make check-scan-hold
step "scan hold proof case" "" make check-scan-hold-case
step vt "" make check-vt FINAL_ODB=$placed SYNTH_NETLIST=$build/1_base.v
step "vt case" "" make check-vt-case FINAL_ODB=$placed SYNTH_NETLIST=$build/1_base.v

# SHIFT LIBRARIES
# The copies of the sequential libraries for shift timing, and the script failing on a library
# that holds no clock gate.
step "shift libraries" "" make shift-libs
file mkdir build/checks/cases
step "shift libraries case" "^icg_liberty: no clock gate condition found" flow/scripts/icg_liberty.sh \
    $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib build/checks/cases/no_gate.lib

# FLOORPLAN
set env(FLOORPLAN_DB) $placed
set env(FLOORPLAN_CASE) ""
step floorplan "" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each case damages the placed design in memory. Its first line names the finding that must follow.
foreach case [lsort [glob -nocomplain tests/cases/floorplan_*.tcl]] {
    set expected "(the case names no finding)"
    set file [open $case]
    regexp {^# expect: (.*)$} [gets $file] -> expected
    close $file
    set env(FLOORPLAN_CASE) $case
    step "floorplan [file rootname [file tail $case]]" "^FAIL .*$expected" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
