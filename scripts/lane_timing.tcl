set corner $::session(corner)
set missing 0

proc incomplete {message} {
    puts "FAIL $::corner $message"
    incr ::missing
}

proc stop {message} {
    puts "FAIL $::corner $message"
    puts "LANES $::corner stopped"
    exit 1
}

# READ
suppress_message STA 1212
foreach library $::session(libraries) { read_liberty $library }
read_db $::session(odb)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::session(odb) holds no design" }
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} { stop "macro [$master getName] has no Liberty in this session" }
}

# The SDC's port budgets count from the mean clock arrival, so the SPEF is read before it and again after
# its set_load.
proc read_parasitics {} {
    set divider [lindex [exec grep -m1 DIVIDER $::session(spef)] 1]
    sta::set_path_divider $divider
    read_spef $::session(spef)
    sta::set_path_divider /
}
if {![file exists $::session(spef)]} { stop "no SPEF $::session(spef)" }
if {[catch read_parasitics message]} { stop "parasitics could not be read: $message" }

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
if {![file exists $::session(sdc)]} { stop "no SDC $::session(sdc)" }
if {[catch {uplevel #0 [list source $::session(sdc)]} message]} { stop "$::session(sdc) does not read: $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
if {[catch read_parasitics message]} { stop "parasitics could not be read again: $message" }
sta::worst_slack_cmd max

source [file join [file dirname [info script]] lane_capture.tcl]

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# A figure counts only if every driver on its data and clock paths has extracted parasitics.
proc bare_driver {path_end} {
    foreach path [list [$path_end path] [$path_end target_clk_path]] {
        if {$path eq "NULL"} { return "no clock path" }
        foreach pin [$path pins] {
            if {[$pin is_driver] && [dict exists $::unannotated [get_full_name $pin]]} { return [get_full_name $pin] }
        }
    }
    return ""
}

# Worst slack of the check at a capture flop for data from its port, setup (max) or hold (min).
proc pin_slack {port pin delay} {
    set ends [find_timing_paths -from [get_ports $port] -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { return [list {} "no $delay path from $port"] }
    set path_end [lindex $ends 0]
    if {![$path_end is_check]} { return [list {} "the $delay path from $port ends in no check"] }
    set bare [bare_driver $path_end]
    if {$bare ne ""} { return [list {} "$bare on the $delay path of $port has no parasitics"] }
    return [list [get_property $path_end slack] ""]
}

# LANES
set lanes [lsort -dictionary [lmap port [get_ports rx_fclk*] {string range [get_full_name $port] 7 end}]]
if {![llength $lanes]} { stop "the design has no lane clock rx_fclk*" }
set report [open $::session(folder)/lanes_$corner.rpt w]
set summary [open $::session(folder)/lanes_$corner.txt w]

foreach lane $lanes {
    set clock rx_fclk$lane
    set bits [lsort -integer [lmap port [get_ports rx_data$lane\[*\]] {regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}}]]
    if {![llength $bits]} {
        incomplete "lane $lane: no port rx_data$lane"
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
        set found [latency [$instance find_pin CLK]]
        if {$found eq "" || [lindex $found 1] ne $clock} {
            lappend problems "[get_full_name $instance] is not clocked from $clock"
            continue
        }
        set to_clock [lindex $found 0]
        set to_data [data_delay $pin $port]
        if {$to_data eq ""} {
            lappend problems "$port has no timed path to [get_full_name $pin]"
            continue
        }
        lassign [pin_slack $port $pin max] setup problem
        if {$setup eq ""} {
            lappend problems $problem
            continue
        }
        lassign [pin_slack $port $pin min] hold problem
        if {$hold eq ""} {
            lappend problems $problem
            continue
        }
        lappend rows [list $bit [get_full_name $instance] $to_data $to_clock [expr {$to_data - $to_clock}] $setup $hold]
    }
    if {[llength $problems]} {
        incomplete "lane $lane: figures for [llength $rows] of [llength $bits] capture flops, first problem: [lindex $problems 0]"
        continue
    }

    # FIGURES
    set clocks [lmap row $rows {lindex $row 3}]
    set differences [lmap row $rows {lindex $row 4}]
    set insertion [tcl::mathfunc::max {*}$clocks]
    set earliest [tcl::mathfunc::min {*}$clocks]
    set skew [expr {$insertion - $earliest}]
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    set setup_row [lindex [lsort -real -index 5 $rows] 0]
    set hold_row [lindex [lsort -real -index 6 $rows] 0]

    puts $report "LANE $lane, CORNER $corner, FUNCTIONAL MODE, CLOCK $clock, FIGURES IN PS"
    puts $report [format "%4s  %-40s %9s %9s %10s %9s %9s" bit "capture flop" pin-to-D pin-to-CK difference setup hold]
    foreach row [lsort -integer -index 0 $rows] {
        puts $report [format "%4d  %-40s %9.1f %9.1f %10.1f %9.1f %9.1f" {*}$row]
    }
    puts $report ""
    puts $report [format "%-36s %8.1f ps (earliest %.1f ps)" "capture clock insertion" $insertion $earliest]
    puts $report [format "%-36s %8.1f ps" "capture clock skew" $skew]
    puts $report [format "%-36s %8.1f ps" "pin-to-D minus pin-to-CK spread" $spread]
    puts $report [format "%-36s %8.1f ps (bit %d)" "worst setup slack" [lindex $setup_row 5] [lindex $setup_row 0]]
    puts $report [format "%-36s %8.1f ps (bit %d)" "worst hold slack" [lindex $hold_row 6] [lindex $hold_row 0]]
    puts $report ""

    set line [format "lane %s %s: insertion %.1f ps, skew %.1f ps, spread %.1f ps, setup slack %.1f ps, hold slack %.1f ps, over %d capture flops" \
        $lane $corner $insertion $skew $spread [lindex $setup_row 5] [lindex $hold_row 6] [llength $rows]]
    puts $summary $line
    puts $line
}
close $report
close $summary

puts "LANES $corner [expr {$missing ? {incomplete} : {complete}}]"
exit [expr {$missing > 0}]
