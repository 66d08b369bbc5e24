lassign $argv netlist top folder
set libraries [lrange $argv 3 end]
set failed 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# READ
foreach library $libraries { read_liberty $library }
read_verilog $netlist
if {![link_design $top]} { stop "the netlist does not link as $top" }

# PORTS
set widths [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set direction [get_property $port direction]
    if {[dict exists $widths $name]} {
        lassign [dict get $widths $name] direction high
        dict set widths $name [list $direction [expr {max($high, $bit)}]]
    } else {
        dict set widths $name [list $direction $bit]
    }
}
foreach name {scan_clk scan_mode scan_en scan_in scan_out} {
    if {![dict exists $widths $name]} { stop "the netlist has no port $name" }
}
set chains [expr {[lindex [dict get $widths scan_in] 1] + 1}]
if {$chains < 1} { stop "scan_in is not a bus" }
if {[lindex [dict get $widths scan_out] 1] + 1 != $chains} { stop "scan_in and scan_out differ in width" }

# SCAN FLOPS
# A scan flop is any cell with SI and SE pins. Its QN output inverts the shifted bit.
set scan_flops [dict create]
foreach cell [get_cells *] {
    set master [$cell liberty_cell]
    if {$master eq "NULL"} continue
    if {[$master find_liberty_port SI] ne "NULL" && [$master find_liberty_port SE] ne "NULL"} {
        dict set scan_flops [get_full_name $cell] 0
    }
}

# Loads that a driver pin reaches through buffers and inverters, each with the inversion on its way.
proc reached {driver inverted} {
    set found {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$pin eq $driver || [$pin is_hierarchical]} continue
        if {[$pin is_top_level_port]} {
            if {[string match {scan_out\[*} [get_full_name $pin]]} { lappend found [list port [get_full_name $pin] $inverted] }
            continue
        }
        if {![$pin is_load]} continue
        set instance [$pin instance]
        set master [$instance liberty_cell]
        if {$master eq "NULL"} continue
        if {[$master is_buffer] || [$master is_inverter]} {
            set flip [expr {$inverted ^ [$master is_inverter]}]
            set pins [$instance pin_iterator]
            while {[$pins has_next]} {
                set output [$pins next]
                if {[$output is_driver]} { lappend found {*}[reached $output $flip] }
            }
            $pins finish
        } elseif {[dict exists $::scan_flops [get_full_name $instance]] && [[$pin liberty_port] name] eq "SI"} {
            lappend found [list flop [get_full_name $instance] $inverted]
        }
    }
    $iterator finish
    return $found
}

# CHAINS
set lengths {}
set inversions {}
set passed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [sta::find_pin "scan_in\[$chain\]"]
    set inverted 0
    set length 0
    set first ""
    set last ""
    set broken ""
    while {$broken eq ""} {
        set next [reached $driver $inverted]
        if {[llength $next] != 1} {
            set names [lmap item $next {lindex $item 1}]
            set broken [expr {[llength $next] ? "forks to [join $names {, }]" : "ends at [get_full_name $driver]"}]
            break
        }
        lassign [lindex $next 0] kind name inverted
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { set broken "arrives at $name" }
            break
        }
        if {[dict get $scan_flops $name]} {
            set broken "meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        if {$first eq ""} { set first $name }
        set last $name
        set instance [get_cells $name]
        set driver "NULL"
        foreach output {QN Q} {
            set pin [$instance find_pin $output]
            if {$pin ne "NULL" && [$pin net] ne "NULL"} {
                set driver $pin
                if {$output eq "QN"} { set inverted [expr {!$inverted}] }
                break
            }
        }
        if {$driver eq "NULL"} { set broken "ends at $name, whose output is open" }
    }
    if {$broken eq "" && $length == 0} { set broken "holds no flop" }
    if {$broken ne ""} {
        fail "chain $chain $broken"
        lappend lengths 0
        lappend inversions 0
        continue
    }
    puts "chain $chain: $length flops, inverts $inverted, from $first to $last"
    lappend lengths $length
    lappend inversions $inverted
    incr passed
}

# FLOPS OFF EVERY CHAIN
set unchained [dict keys [dict filter $scan_flops value 0]]
set total [dict size $scan_flops]
puts "scan flops: $total, on chains [expr {$total - [llength $unchained]}]"
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops lie on no chain, for example [lindex $unchained 0]"
} else {
    incr passed
}
set plain 0
foreach cell [get_cells *] {
    set master [$cell liberty_cell]
    if {$master eq "NULL" || [dict exists $scan_flops [get_full_name $cell]]} continue
    set clock [$master find_liberty_port CLK]
    if {$clock ne "NULL" && [get_property $clock is_register_clock]} { incr plain }
}
puts "registers without scan (reset synchronizers and the like, not judged): $plain"

# CELLS WITHOUT LIBERTY
# Physical-only cells get an empty model. A connected cell without Liberty, such as a macro, needs its own.
set bare {}
foreach cell [get_cells *] {
    if {[$cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    set connected 0
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} { set connected 1 }
    }
    $pins finish
    if {!$connected} { lappend bare $master }
}
set bare [lsort -unique $bare]

# BENCH VIEW
file mkdir $folder
set out [open $folder/chains.svh w]
puts $out "localparam int CHAINS = $chains;"
puts $out "function automatic int chain_length(int chain);\n  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} { puts $out "    $chain: return [lindex $lengths $chain];" }
puts $out "    default: return 0;\n  endcase\nendfunction"
puts $out "function automatic bit chain_inverts(int chain);\n  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} { puts $out "    $chain: return [lindex $inversions $chain];" }
puts $out "    default: return 0;\n  endcase\nendfunction"
close $out
set out [open $folder/dut.svh w]
set connections {}
dict for {name entry} $widths {
    lassign $entry direction high
    switch -- $name {
        scan_clk - scan_in - scan_out { set value $name }
        scan_mode - scan_en { set value "1'b1" }
        default { set value [expr {$direction eq "input" ? "'0" : ""}] }
    }
    lappend connections "  .$name\($value\)"
}
puts $out "$top dut (\n[join $connections ",\n"]\n);"
close $out
set out [open $folder/bare_cells.v w]
foreach master $bare { puts $out "module $master; endmodule" }
close $out

puts "CHAINS $passed $failed"
exit [expr {$failed > 0}]
