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

# BALANCE CELLS
# Only the cells below the branch buffers are candidates. Swapping a branch buffer also moves
# cross-branch paths, and setup went negative when we tried it on run 15.
foreach name $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
    set chain {}
    foreach step [$path pins] {
        if {[$step is_top_level_port] || ![$step is_driver]} continue
        set chain [linsert $chain 0 [get_full_name [$step instance]]]
    }
    set branch [lsearch -glob $chain core_branch*]
    if {$branch < 0} { fail "no core_branch buffer on the clock path to $name" }
    set below($name) [lrange $chain $branch+1 end]
    foreach cell $below($name) { lappend subtree($cell) $name }
}

# GREEDY SWAPS
# The earliest sink under the target gets the highest SLVT cell on its path whose latest sink stays
# under the cap after the estimated step. The steps (ps) were measured on run 15 at SS, and other
# masters are taken as 8 ps.
set target 350.0
set cap 395.0
set steps {BUFx24 9 BUFx16f 10.5 BUFx12f 3.2 BUFx4 8 BUFx2 8 HB4xp67 16.7 HB3xp67 16 HB2xp67 12 ICGx2 6}
set swaps {}
set skipped [dict create]
while 1 {
    set earliest ""
    foreach {name value} [lsort -real -stride 2 -index 1 [array get latency]] {
        if {$value >= $target} break
        if {![dict exists $skipped $name]} {
            set earliest $name
            break
        }
    }
    if {$earliest eq ""} break

    set picked ""
    foreach cell $below($earliest) {
        set instance [$block findInst $cell]
        if {$instance eq "NULL"} { fail "no instance $cell in the database" }
        set master_name [[$instance getMaster] getName]
        if {![string match *_SL $master_name]} continue
        regsub {_ASAP7_75t_SL$} $master_name {} type
        set step [expr {[dict exists $steps $type] ? [dict get $steps $type] : 8}]
        set latest [tcl::mathfunc::max {*}[lmap sink $subtree($cell) {set latency($sink)}]]
        if {$latest + $step <= $cap} {
            set picked $cell
            break
        }
    }
    if {$picked eq ""} {
        dict set skipped $earliest 1
        continue
    }

    set master [[ord::get_db] findMaster [regsub {_SL$} $master_name _L]]
    if {$master eq "NULL"} { fail "no LVT master for $master_name" }
    if {![$instance swapMaster $master]} { fail "$picked could not take [$master getName]" }
    lappend swaps [list $picked [$master getName]]
    measure
}
set after [measure]

# OUTPUT
set channel [open $::balance(output) w]
puts $channel "# Written by scripts/clock_balance.sh from the extracted SS timing of a routed database: SL to L swaps of early core_clk balance cells, applied by flow/eco.tcl."
foreach swap $swaps { puts $channel [list swap {*}$swap] }
close $channel
puts "SS func core_clk before: $before over [llength $sinks] clock pins"
puts "SS func core_clk after: $after with [llength $swaps] swaps, [dict size $skipped] early sinks left without one"
