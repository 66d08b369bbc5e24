set failed 0
set passed 0
set skew_limit 80.0
set insertion_limit 350.0
set spread_limit 120.0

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
    puts "CLOCKS $::passed [expr {$::failed + 1}]"
    exit 1
}

proc ps {value} { format %.1f $value }

set corner $::figures(corner)
set mode $::figures(mode)
set tag "$corner $mode"

# READ
suppress_message STA 1212
foreach library $::figures(libraries) { read_liberty $library }
read_db $::figures(odb)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::figures(odb) holds no design" }
foreach master [lsort -unique [lmap instance [$block getInsts] {
    expr {[[$instance getMaster] isBlock] ? [[$instance getMaster] getName] : [continue]}
}]] {
    if {[get_lib_cells -quiet */$master] eq ""} { stop "macro $master has no Liberty in this session" }
}

proc read_parasitics {} {
    if {$::figures(spef) eq ""} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        return
    }
    set divider [lindex [exec grep -m1 DIVIDER $::figures(spef)] 1]
    sta::set_path_divider $divider
    read_spef $::figures(spef)
    sta::set_path_divider /
}
if {$::figures(spef) ne "" && ![file exists $::figures(spef)]} { stop "no SPEF $::figures(spef)" }
if {[catch read_parasitics message]} { stop "parasitics could not be read: $message" }

# CONSTRAINTS
# A clock-path transition limit in the SDC is kept here for the slew check below.
set clock_path_limits [dict create]
rename ::set_max_transition ::figures_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        set value [lindex $words 0]
        foreach object [concat {*}[lrange $words 1 end]] {
            if {![catch {get_name $object} name]} { dict set ::clock_path_limits $name $value }
        }
    }
    uplevel 1 [list ::figures_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
foreach file $::figures(sdc) {
    if {![file exists $file]} { stop "no SDC $file" }
    if {[catch {uplevel #0 [list source $file]} message]} { stop "$file does not read: $message" }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
if {$::figures(spef) ne ""} { read_parasitics }
sta::worst_slack_cmd max
puts "$tag: clocks propagated, parasitics [expr {$::figures(spef) eq {} ? {estimated from placement} : "from $::figures(spef)"}]"

# CLOCK NETWORK
# Forward from a clock port through every cell that passes the clock, ignoring case analysis, to the
# clock pins of registers and macros. The visited cell pins are the tree. The trace stops at every pin of
# a macro, because an SRAM's write clock is no register clock in its view and would otherwise lead on to
# the read outputs.
source [file join [file dirname [info script]] lane_capture.tcl]

proc trace_clock {port} {
    set registers {}
    set macros {}
    set tree {}
    set seen [dict create]
    set queue [list [sta::find_pin $port]]
    while {[llength $queue]} {
        set driver [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {$pin eq $driver || [$pin is_hierarchical] || [$pin is_top_level_port] || ![$pin is_load]} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set instance [$pin instance]
            if {[$instance liberty_cell] eq "NULL"} continue
            if {[is_macro $instance]} {
                lappend macros $pin
            } elseif {[is_register_clock $pin]} {
                lappend registers $pin
            } elseif {[is_register $instance]} {
                continue
            } else {
                lappend tree $pin
                set pins [$instance pin_iterator]
                while {[$pins has_next]} {
                    set output [$pins next]
                    if {[$output is_driver] && [$output net] ne "NULL" && ![dict exists $seen [get_full_name $output]]} {
                        dict set seen [get_full_name $output] 1
                        lappend tree $output
                        lappend queue $output
                    }
                }
                $pins finish
            }
        }
        $iterator finish
    }
    return [list $registers $macros $tree]
}

# DOMAINS
set lanes [lsort -dictionary [lmap port [get_ports rx_fclk*] {string range [get_full_name $port] 7 end}]]
set domains [concat core_clk [lmap lane $lanes {string cat rx_fclk $lane}]]
if {[llength [get_ports core_clk]] != 1} { stop "the design has no port core_clk" }
if {![llength $lanes]} { stop "the design has no lane clock rx_fclk*" }
set source [expr {$mode eq "shift" ? "scan_clk" : ""}]
if {$source ne "" && [llength [get_ports $source]] != 1} { stop "the design has no port $source" }
set clock_buffers 0

foreach domain $domains {
    lassign [trace_clock $domain] registers macros tree
    set expected [expr {$source eq "" ? $domain : $source}]
    set delays [dict create]
    set stray 0
    set unclocked 0
    foreach pin $registers {
        set found [latency $pin]
        if {$found eq ""} {
            incr unclocked
            continue
        }
        lassign $found delay start
        if {$start ne $expected} {
            incr stray
            continue
        }
        dict set delays [get_full_name $pin] $delay
    }
    set macro_delays {}
    foreach pin $macros {
        set found [latency $pin]
        if {$found ne "" && [lindex $found 1] eq $expected} { lappend macro_delays [lindex $found 0] }
    }
    foreach pin $tree {
        set instance [$pin instance]
        if {[$pin is_driver] && ([get_property $instance is_buffer] || [get_property $instance is_inverter])} { incr ::clock_buffers }
    }
    set ::clock_sinks($domain) [dict keys $delays]
    set ::clock_tree($domain) [concat $registers $macros $tree]
    set ::clock_delays($domain) $delays
    set ::clock_macro_delays($domain) $macro_delays

    judge [expr {[llength $registers] > 0}] "$tag $domain: [llength $registers] register clock pins reached from the port"
    judge [expr {$unclocked == 0 && $stray == 0}] "$tag $domain: every register clocked from $expected ($unclocked without a clock, $stray from another source)"
    if {[llength $macros]} {
        judge [expr {[llength $macro_delays] == [llength $macros]}] "$tag $domain: every macro clock pin clocked from $expected ([llength $macro_delays] of [llength $macros])"
    }
    if {![dict size $delays]} continue

    # The SRAM clock pins hang on the core tree, so they count in its skew and insertion.
    set values [concat [dict values $delays] $macro_delays]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    set sinks "[dict size $delays] registers[expr {[llength $macro_delays] ? " and [llength $macro_delays] macro clock pins" : ""}]"
    if {$mode eq "shift"} {
        puts "info $tag $domain: skew [ps $skew] ps, insertion [ps $latest] ps, earliest [ps $earliest] ps over $sinks, not judged, scan shift"
    } elseif {$domain eq "core_clk"} {
        judge [expr {$skew <= $skew_limit}] "$tag core_clk skew [ps $skew] ps over $sinks (limit [ps $skew_limit])"
        judge [expr {$latest <= $insertion_limit}] "$tag core_clk insertion [ps $latest] ps (limit [ps $insertion_limit]), earliest [ps $earliest] ps"
    } else {
        judge [expr {$latest <= $insertion_limit}] "$tag $domain insertion [ps $latest] ps over $sinks (limit [ps $insertion_limit]), earliest [ps $earliest] ps"
    }
    if {[llength $macro_delays]} {
        set registers_only [dict values $delays]
        puts "note $tag $domain: macro clock pins at [ps [tcl::mathfunc::min {*}$macro_delays]] to [ps [tcl::mathfunc::max {*}$macro_delays]] ps, registers at [ps [tcl::mathfunc::min {*}$registers_only]] to [ps [tcl::mathfunc::max {*}$registers_only]] ps"
    }
}

# SCAN SHIFT
# The skew and insertion limits belong to the functional clocks. In shift the figures of scan_clk are
# printed for information, and shift setup and hold are judged by signoff.
if {$mode eq "shift"} {
    set values [concat {*}[lmap domain $domains {concat [dict values $::clock_delays($domain)] $::clock_macro_delays($domain)}]]
    if {[llength $values]} {
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        puts "info $tag scan_clk: skew [ps [expr {$latest - $earliest}]] ps, insertion [ps $latest] ps, earliest [ps $earliest] ps over [llength $values] clock pins of every domain, not judged, scan shift"
    }
}

# Every driver on the trees must carry parasitics from the SPEF, or the figures belong to another layout.
if {$::figures(spef) ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated [dict create]
    foreach line [split $annotation "\n"] {
        if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated $name 1 }
    }
    set missing {}
    foreach domain $domains {
        foreach pin $::clock_tree($domain) {
            if {[$pin is_driver] && [dict exists $unannotated [get_full_name $pin]]} { lappend missing [get_full_name $pin] }
        }
    }
    judge [expr {![llength $missing]}] "$tag clock-tree drivers annotated from the SPEF ([llength $missing] without parasitics[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}])"
}
if {$clock_buffers == 0} { puts "note $tag: the clock nets hold no buffer, so the tree is not built and these latencies are the estimated unbuffered nets" }

# LANE CAPTURE
set report [open $::figures(folder)/lanes_${corner}_$mode.rpt w]
set summary [open $::figures(folder)/lanes_${corner}_$mode.txt w]
foreach lane $lanes {
    set clock rx_fclk$lane
    set bits [lsort -integer [lmap port [get_ports rx_data$lane\[*\]] {regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}}]]
    if {![llength $bits]} {
        judge 0 "$tag lane $lane: no port rx_data$lane"
        continue
    }
    set rows {}
    set problems {}
    foreach bit $bits {
        set port "rx_data$lane\[$bit\]"
        set ::capture_other {}
        set pins [capture_register $port]
        if {[llength $pins] != 1} {
            set other [expr {[llength $::capture_other] ? ", and drives [lindex $::capture_other 0]" : ""}]
            lappend problems "$port reaches [llength $pins] registers through buffers alone$other"
            continue
        }
        set pin [lindex $pins 0]
        set instance [$pin instance]
        set clock_pin [$instance find_pin CLK]
        set name [get_full_name $clock_pin]
        if {![dict exists $::clock_delays($clock) $name]} {
            lappend problems "[get_full_name $instance] is not clocked by $clock"
            continue
        }
        set to_clock [dict get $::clock_delays($clock) $name]
        set to_data [data_delay $pin $port]
        if {$to_data eq ""} {
            lappend problems "$port has no timed path to [get_full_name $pin]"
            continue
        }
        lappend rows [list $bit [get_full_name $instance] $to_data $to_clock [expr {$to_data - $to_clock}]]
    }
    judge [expr {![llength $problems]}] "$tag lane $lane: [llength $rows] of [llength $bits] bits traced to a capture flop[expr {[llength $problems] ? ", first problem: [lindex $problems 0]" : ""}]"
    if {![llength $rows]} continue

    set clocks [lmap row $rows {lindex $row 3}]
    set differences [lmap row $rows {lindex $row 4}]
    set skew [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]
    set insertion [tcl::mathfunc::max {*}[dict values $::clock_delays($clock)]]
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    if {$mode eq "shift"} {
        puts "info $tag lane $lane: capture skew [ps $skew] ps over [llength $rows] flops, pin-to-D minus pin-to-CK spread [ps $spread] ps, not judged, scan shift"
    } else {
        judge [expr {$skew <= $skew_limit}] "$tag lane $lane capture skew [ps $skew] ps over [llength $rows] flops (limit [ps $skew_limit])"
        judge [expr {$spread <= $spread_limit}] "$tag lane $lane pin-to-D minus pin-to-CK spread [ps $spread] ps (limit [ps $spread_limit])"
    }

    puts $report "lane $lane  corner $corner  mode $mode  clock source [expr {$source eq {} ? $clock : $source}]"
    puts $report [format "%4s  %-48s %10s %10s %10s" bit "capture flop" "pin-to-D" "pin-to-CK" difference]
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row bit instance to_data to_clock difference
        puts $report [format "%4d  %-48s %10.1f %10.1f %10.1f" $bit $instance $to_data $to_clock $difference]
    }
    puts $report [format "capture skew %.1f ps, insertion %.1f ps, spread %.1f ps\n" $skew $insertion $spread]
    puts $summary [format "lane %s %s %s capture_skew_ps %.1f insertion_ps %.1f spread_ps %.1f flops %d" $lane $corner $mode $skew $insertion $spread [llength $rows]]
}
close $report
close $summary

# CLOCK-PATH SLEW
if {![dict size $clock_path_limits]} {
    puts "note $tag: the SDC sets no clock-path transition limit, so clock-tree slew is not judged"
} else {
    dict for {name limit} $clock_path_limits {
        set pins {}
        set clock [get_clocks $name]
        foreach origin [get_property $clock sources] {
            if {![$origin is_top_level_port]} {
                lappend pins $origin
                continue
            }
            lassign [trace_clock [get_full_name $origin]] registers macros tree
            foreach pin [concat $registers $macros $tree] {
                if {$clock in [get_property $pin clocks]} { lappend pins $pin }
            }
        }
        set over {}
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} { lappend over "[get_full_name $pin] [ps $slew]" }
        }
        judge [expr {[llength $pins] > 0 && ![llength $over]}] "$tag $name clock-path slew: worst [ps $worst] ps at $worst_pin over [llength $pins] pins (limit $limit)[expr {[llength $over] ? ", [llength $over] over, first [lindex $over 0]" : ""}]"
    }
}

puts "CLOCKS $passed $failed"
exit [expr {$failed > 0}]
