# REGISTERS
proc is_register_clock {pin} {
    set port [$pin liberty_port]
    return [expr {$port ne "NULL" && [get_property $port is_register_clock]}]
}

# A cell with any register clock pin is a register, whatever its pin names. Clock gates have none.
proc is_register {instance} {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    set name [$cell name]
    if {![info exists ::register_cells($name)]} {
        set found 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            if {[get_property [$ports next] is_register_clock]} { set found 1 }
        }
        $ports finish
        set ::register_cells($name) $found
    }
    return $::register_cells($name)
}

# The SRAM views carry no is_macro_cell, so the database's block masters decide as well.
proc is_macro {instance} {
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} { return 1 }
    set placed [sta::sta_to_db_inst $instance]
    return [expr {$placed ne "NULL" && [[$placed getMaster] isBlock]}]
}

# CAPTURE FLOPS
# The capture flop of rx_dataN[k] is the register whose data pin the port reaches through buffers alone.
# Other loads on the way are collected in ::capture_other.
proc capture_register {port} {
    set found {}
    set queue [list [sta::find_pin $port]]
    while {[llength $queue]} {
        set driver [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {$pin eq $driver || [$pin is_hierarchical] || [$pin is_top_level_port] || ![$pin is_load]} continue
            set instance [$pin instance]
            if {[$instance liberty_cell] eq "NULL"} continue
            if {[get_property $instance is_buffer]} {
                set pins [$instance pin_iterator]
                while {[$pins has_next]} {
                    set output [$pins next]
                    if {[$output is_driver]} { lappend queue $output }
                }
                $pins finish
            } elseif {[is_register $instance] && ![is_register_clock $pin]} {
                lappend found $pin
            } else {
                lappend ::capture_other "[get_full_name $pin] ([[$instance liberty_cell] name])"
            }
        }
        $iterator finish
    }
    return $found
}

# DELAYS
# Rising-edge latency at a pin from the late analysis, with the source it comes from.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return {} }
    set start [$path start_path]
    return [list [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]] [get_full_name [$start pin]]]
}

# Worst late data delay from a port to a pin, rising or falling.
proc data_delay {pin port} {
    set vertex [lindex [$pin vertices] 0]
    set worst {}
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} continue
        set start [$path start_path]
        if {[get_full_name [$start pin]] ne $port} continue
        set delay [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
        if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
    return $worst
}
