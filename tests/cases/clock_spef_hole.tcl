# Writes a copy of the SPEF without the clock net at the capture flop of rx_data0[0].
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# CAPTURE FLOP
set net [[$block findBTerm {rx_data0[0]}] getNet]
set flop ""
while {$flop eq ""} {
    set next ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            set flop [$load getInst]
            break
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} { set next [$output getNet] }
            }
        }
    }
    if {$flop eq "" && $next eq ""} { error "rx_data0\[0\] reaches no flop through buffers" }
    if {$flop eq ""} { set net $next }
}
set clock_net [[[$flop findITerm CLK] getNet] getName]

# COPY
# The SPEF names nets through its name map, with backslash escapes.
set input [open $::env(CASE_SPEF)]
set output [open $::env(CASE_OUT) w]
fconfigure $input -buffersize 1000000
fconfigure $output -buffersize 1000000
set index ""
set skipping 0
set dropped 0
while {[gets $input line] >= 0} {
    if {$skipping} {
        if {[string match {\*END*} $line]} { set skipping 0 }
        continue
    }
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && [string map {\\ {}} $name] eq $clock_net} {
        set index $key
    }
    if {$index ne "" && [string match {\*D_NET *} $line] && [lindex [split $line] 1] eq $index} {
        set skipping 1
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped != 1} { error "the SPEF holds no parasitics for $clock_net" }
puts "removed the parasitics of $clock_net ($index) at [$flop getName]"
