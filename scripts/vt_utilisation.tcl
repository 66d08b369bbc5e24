set passed 0
set failed 0
set slvt_limit 28.0
set planned_utilisation 52.0
set utilisation_tolerance 1.0

proc judge {ok message} {
    if {$ok} {
        puts "pass $message"
        incr ::passed
    } else {
        puts "FAIL $message"
        incr ::failed
    }
}

proc stop {message} {
    puts "FAIL $message"
    puts "SHARE $::passed [expr {$::failed + 1}]"
    exit 1
}

# Placed logic cells, macros and taps of a database, with their areas in um2.
# Fill, decap and other physical-only cells are left out.
proc census {block} {
    set units [$block getDbUnitsPerMicron]
    set count [dict create SL 0 L 0 R 0 SRAM 0]
    set logic 0.0
    set taps 0.0
    set macros 0.0
    set unknown {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {[string match CORE_* $type] && $type ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
            dict incr count $flavour
            set logic [expr {$logic + $area}]
        } else {
            lappend unknown $name
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return [list $count $logic $taps $macros $core_area [lsort -unique $unknown]]
}

# THRESHOLD VOLTAGE
if {![file exists $::share(odb)]} { stop "no database $::share(odb)" }
set database [odb::dbDatabase_create]
if {[catch {odb::read_db $database $::share(odb)} message]} { stop "$::share(odb) does not read: $message" }
set chip [$database getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { stop "$::share(odb) holds no design" }
lassign [census [$chip getBlock]] count logic taps macros core_area unknown
if {[llength $unknown]} { stop "cells of no ASAP7 flavour: [join [lrange $unknown 0 4] {, }]" }
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} { stop "$::share(odb) holds no logic cell" }
puts [format "cells: %d (SLVT %d, LVT %d, RVT %d, SRAM flavour %d), fill, decap and taps left out" \
    $cells [dict get $count SL] [dict get $count L] [dict get $count R] [dict get $count SRAM]]
set slvt [expr {100.0 * [dict get $count SL] / $cells}]
judge [expr {$slvt <= $slvt_limit}] [format "SLVT share %.1f%% of cells (limit %.1f%%)" $slvt $slvt_limit]
set final [expr {100.0 * ($logic + $taps + $macros) / $core_area}]
puts [format "utilisation of this database: %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core), not judged" \
    $final $logic $taps $macros $core_area]

# UTILISATION
# The plan sizes the core for 52% of the synthesized cells and macros, before scan, taps, tree and repair.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [concat [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] [glob -nocomplain $kit/fakeram*.lef $kit/fakeregfile*.lef]] { read_lef $lef }
if {![file exists $::share(synth)]} { stop "no synthesized netlist $::share(synth)" }
if {[catch {read_verilog $::share(synth); link_design $::share(top)} message]} { stop "$::share(synth) does not link: $message" }
lassign [census [ord::get_db_block]] start_count start_logic start_taps start_macros start_core unknown
if {[llength $unknown]} { stop "synthesized cells of no ASAP7 flavour: [join [lrange $unknown 0 4] {, }]" }
set start [expr {100.0 * ($start_logic + $start_macros) / $core_area}]
judge [expr {abs($start - $planned_utilisation) <= $utilisation_tolerance}] \
    [format "starting utilisation %.1f%%: synthesized cells %.0f and macros %.0f um2 over the %.0f um2 core (plan %.0f%%, within %.0f point)" \
        $start $start_logic $start_macros $core_area $planned_utilisation $utilisation_tolerance]

puts "SHARE $passed $failed"
exit [expr {$failed > 0}]
