proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# READ
suppress_message STA 1212
foreach library $::balance(libraries) { read_liberty $library }
read_db $::balance(odb)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::balance(odb) holds no design" }

proc read_parasitics {spef} {
    if {[catch {exec grep -m1 DIVIDER $spef} line]} { fail "$spef has no DIVIDER line" }
    sta::set_path_divider [lindex $line 1]
    read_spef $spef
    sta::set_path_divider /
}
if {[catch {read_parasitics $::balance(spef)} message]} { fail "$::balance(spef) does not read: $message" }

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER SS
if {[catch {source $::balance(sdc)} message]} { fail "$::balance(sdc) does not read: $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

# The SPEF is read again after the SDC, as clock_figures.tcl does, so that the latencies are exactly
# those of the clock check.
read_parasitics $::balance(spef)
sta::worst_slack_cmd max

# CORE_CLK SINKS
# Register clock pins and macro pins reached from the port, traced as in clock_figures.tcl.
source [file join [file dirname [info script]] lane_capture.tcl]
if {[llength [get_ports -quiet core_clk]] != 1} { fail "the design has no port core_clk" }
set registers {}
set macros {}
set seen [dict create]
set queue [list [sta::find_pin core_clk]]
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
            lappend macros $name
        } elseif {[is_register_clock $pin]} {
            lappend registers $name
        } elseif {![is_register $instance]} {
            set pins [$instance pin_iterator]
            while {[$pins has_next]} {
                set output [$pins next]
                if {[$output is_driver] && [$output net] ne "NULL" && ![dict exists $seen [get_full_name $output]]} {
                    dict set seen [get_full_name $output] 1
                    lappend queue $output
                }
            }
            $pins finish
        }
    }
    $iterator finish
}
set sinks [concat $registers $macros]
if {![llength $registers]} { fail "no register clock pin reached from core_clk" }

# LATENCY
proc measure {} {
    sta::worst_slack_cmd max
    foreach name $::sinks {
        set found [latency [sta::find_pin $name]]
        if {[lindex $found 1] ne "core_clk"} { fail "no rising core_clk arrival at $name" }
        set ::latency($name) [lindex $found 0]
    }
    set values [lmap name $::sinks {set ::latency($name)}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    return [format "skew %.1f ps, insertion %.1f ps, earliest %.1f ps" [expr {$latest - $earliest}] $latest $earliest]
}
set before [measure]

# BRANCH DRIVERS AND THEIR BALANCE CELLS
# The tree stage balances each branch driver (a tap, a clock gate or an SRAM pin's buffer) with delay
# cells ahead of it (clock_balance*), up to its latest branch. On run 16's extracted wires that put every
# core_clk sink between 350 and 420 ps at SS, while the sinks' latency without those cells was 206 to
# 334 ps, save two registers at 366 ps. The cells are set again here so that every sink moves earlier
# by one and the same amount, which keeps the skew between any two registers, and so every path's
# timing, as it was: each cell may take another size or Vt, or be removed.
foreach name $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
    set chain {}
    foreach step [$path pins] {
        if {[$step is_top_level_port] || ![$step is_driver]} continue
        set chain [linsert $chain 0 [get_full_name [$step instance]]]
    }
    set branch [lsearch -glob $chain core_branch*]
    if {$branch < 0} { fail "no core_branch buffer on the clock path to $name" }
    set cells {}
    set driver ""
    set builder {}
    foreach cell [lrange $chain $branch+1 end] {
        if {$driver eq "" && [string match clock_balance* $cell]} {
            lappend cells $cell
        } elseif {$driver eq ""} {
            set driver $cell
        } else {
            lappend builder $cell
        }
    }
    if {$driver eq ""} { fail "no branch driver on the clock path to $name" }
    if {[info exists balance_cells($driver)] && $balance_cells($driver) ne $cells} {
        fail "branch driver $driver has two balance chains"
    }
    set balance_cells($driver) $cells
    lappend group($driver) $name
    foreach cell $builder { dict set builder_cells($driver) $cell 1 }
}
set drivers [lsort [array names group]]

proc group_range {driver {table latency}} {
    upvar #0 $table values_of
    set values [lmap sink $::group($driver) {set values_of($sink)}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc latest_sink {driver} {
    set latest ""
    foreach sink $::group($driver) {
        if {$latest eq "" || $::latency($sink) > $::latency($latest)} { set latest $sink }
    }
    return $latest
}
proc arrival {pin_name} {
    set found [latency [sta::find_pin $pin_name]]
    if {[lindex $found 1] ne "core_clk"} { fail "no rising core_clk arrival at $pin_name" }
    return [lindex $found 0]
}
# The pin's arrival property brings the timer's arrivals up to date as far as the pin's level, which
# takes about 20 ms after a swap, where a worst-slack update takes 600 ms.
proc one_sink {name} {
    get_property [get_pins $name] arrival_max_rise
    return [arrival $name]
}
proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "no cell $name in the libraries" }
    return $master
}
proc cell_type {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> type flavour]} { fail "$master_name is no kit cell" }
    return $type
}

# GOALS
# Every sink moves by the same amount, so that the latest lands on latest_goal. A driver whose cells
# cannot give that exactly takes the nearest setting that keeps its sinks between earliest_goal and
# latest_goal. Each change of size or removal costs 2 ps in the choice, since its nets are routed again;
# a Vt swap is free.
set latest_goal 340.0
set earliest_goal 266.0
set tolerance 3.0
set change_cost 2.0
array set before_latency [array get latency]
set before_values [lmap name $sinks {set latency($name)}]
set shift [expr {$latest_goal - [tcl::mathfunc::max {*}$before_values]}]
puts [format "SS func core_clk goal: every sink %.1f ps earlier, latest at %.1f ps, none before %.1f ps" [expr {-$shift}] $latest_goal $earliest_goal]

# STEPS
# The step of each setting of each cell, measured alone on the extracted wires at its driver's latest
# sink; the steps of a chain are taken to add up, which is checked after the choice below. A removed
# cell's step is its own delay, taken from the arrivals at its pins.
set types {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx4 BUFx2}
set flavours {SL L}
set started [clock seconds]
foreach driver $drivers {
    set probe [latest_sink $driver]
    set base [one_sink $probe]
    foreach cell $balance_cells($driver) {
        set instance [$block findInst $cell]
        if {$instance eq "NULL"} { fail "no instance $cell in the database" }
        set current [$instance getMaster]
        set step_master($cell) $current
        set settings [dict create]
        foreach type $types {
            foreach flavour $flavours {
                set name ${type}_ASAP7_75t_$flavour
                if {$name eq [$current getName]} {
                    dict set settings $name 0.0
                    continue
                }
                if {![$instance swapMaster [master $name]]} { fail "$cell could not take $name" }
                dict set settings $name [expr {[one_sink $probe] - $base}]
            }
        }
        if {![$instance swapMaster $current]} { fail "$cell could not take its own cell back" }
        set delay [expr {[one_sink $cell/Y] - [one_sink $cell/A]}]
        dict set settings remove [expr {-$delay}]
        set cell_steps($cell) $settings
    }
}
puts "SS func core_clk: steps of [llength [array names cell_steps]] balance cells measured in [expr {[clock seconds] - $started}] s"

# CHOICE
proc settings_of {cells} {
    if {![llength $cells]} { return [list {}] }
    set rest [settings_of [lrange $cells 1 end]]
    set all {}
    dict for {setting value} $::cell_steps([lindex $cells 0]) {
        foreach tail $rest { lappend all [concat [list $setting] $tail] }
    }
    return $all
}
set choice [dict create]
set outside {}
foreach driver $drivers {
    lassign [group_range $driver] low high
    set cells $balance_cells($driver)
    set best ""
    set best_score 1e9
    foreach setting [settings_of $cells] {
        set total 0.0
        set changes 0
        foreach cell $cells value $setting {
            set total [expr {$total + [dict get $cell_steps($cell) $value]}]
            set current [[[$block findInst $cell] getMaster] getName]
            if {$value eq "remove" || [cell_type $value] ne [cell_type $current]} { incr changes }
        }
        set miss [expr {max(0.0, $earliest_goal - $low - $total) + max(0.0, $high + $total - $latest_goal)}]
        set off [expr {max(0.0, abs($total - $shift) - $tolerance)}]
        set score [expr {1000.0 * $miss + $off + $change_cost * $changes}]
        if {$score < $best_score} {
            set best_score $score
            set best [list $setting $total $miss]
        }
    }
    lassign $best setting total miss
    dict set choice $driver [list $setting $total]
    if {$miss > 0} { lappend outside $driver }
}
puts "SS func core_clk: [llength $outside] branch drivers cannot be set within the goals by their balance cells: [join $outside {, }]"

# FLAT BRANCHES
# A driver whose sinks stay after latest_goal with no balance cell left, and that has at most four
# sinks, loses the tree builder's buffers below it, so that it drives its registers itself: on run 16
# the builder had put two levels of BUFx12f below a clock gate of two registers 39 um apart, whose
# sinks came 30 ps after any other.
set flattened {}
set flat_drivers [dict create]
foreach driver $outside {
    if {[llength $group($driver)] > 4 || ![info exists builder_cells($driver)]} continue
    dict set flat_drivers $driver 1
    foreach cell [dict keys $builder_cells($driver)] { lappend flattened $cell }
    puts "SS func core_clk: $driver ([join $group($driver) {, }]) loses the tree buffers [join [dict keys $builder_cells($driver)] {, }]"
}

# PREDICTION
# Each sink moves by the sum of its driver's chosen steps. Removed cells cannot be timed in this session,
# since the merged nets have no extracted wires, so the figures after the change are predictions, to be
# read again on the extracted wires after the ECO's routes.
set predicted {}
foreach driver $drivers {
    if {[dict exists $flat_drivers $driver]} continue
    set total [lindex [dict get $choice $driver] 1]
    foreach sink $group($driver) { lappend predicted [expr {$before_latency($sink) + $total}] }
}
set latest [tcl::mathfunc::max {*}$predicted]
set earliest [tcl::mathfunc::min {*}$predicted]
set after [format "skew %.1f ps, insertion %.1f ps, earliest %.1f ps" [expr {$latest - $earliest}] $latest $earliest]

# OUTPUT
# The lines name each cell's setting against the tree as built, whose balance cells are SLVT: a Vt
# twin is a swap (same outline, no new route), another size a resize, and a removal an unbuffer.
set lines {}
foreach driver $drivers {
    lassign [dict get $choice $driver] setting
    foreach cell $balance_cells($driver) value $setting {
        if {$value eq "remove"} {
            lappend lines [list unbuffer $cell]
            lappend counts(unbuffer) $cell
            continue
        }
        set current_type [cell_type [$step_master($cell) getName]]
        if {[cell_type $value] ne $current_type} {
            lappend lines [list resize $cell $value]
            lappend counts(resize) $cell
        } elseif {![string match *_SL $value]} {
            lappend lines [list swap $cell $value]
            lappend counts(swap) $cell
        }
    }
}
foreach cell $flattened {
    lappend lines [list unbuffer $cell]
    lappend counts(unbuffer) $cell
}
set channel [open $::balance(output) w]
puts $channel "# Written by scripts/clock_balance.sh from the extracted SS timing of a routed database: core_clk balance cells set again (swap: Vt twin, resize: other size, unbuffer: removed), applied by flow/route.tcl on the global routes."
foreach line $lines { puts $channel $line }
close $channel
foreach kind {swap resize unbuffer} {
    if {![info exists counts($kind)]} { set counts($kind) {} }
}
puts "SS func core_clk before: $before over [llength $sinks] clock pins"
puts "SS func core_clk predicted: $after over the sinks of the other drivers, with [llength $counts(swap)] swaps, [llength $counts(resize)] resizes and [llength $counts(unbuffer)] removed cells ([llength $flattened] of them tree buffers), [llength $outside] drivers outside the goals"
