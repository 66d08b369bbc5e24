proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# ONE SESSION
# One mode at one corner. The working role reads the mode's own constraints,
# writes their hand-off form and reports the slacks. The hand-off role reads
# that form alone and reports the slacks again.
proc session {} {
    foreach name {HANDOFF_ROLE HANDOFF_MODE HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_SEQ_DIR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "session: $name is not set" }
    }
    set role $::env(HANDOFF_ROLE)
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set odb $::env(HANDOFF_ODB)
    set spef $::env(HANDOFF_SPEF)
    set sdc $::env(HANDOFF_SDC)

    # LIBRARIES
    # As at sign-off, one corner only. The SRAM views are typical at every
    # corner. The sequential libraries are the copies in which a clock gate
    # passes the clock with its test enable held at 1
    # (flow/scripts/icg_liberty.sh, HANDOFF_SEQ_DIR): with the kit's own
    # files the registers behind gates go untimed in shift, and run 13's
    # database read -8.1 ps of shift hold at SS where sign-off read -79.9 ps.
    set libs $::env(PLATFORM_DIR)/lib/NLDM
    read_db $odb
    suppress_message STA 1212
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $libs/asap7sc7p5t_[format $group $vt $corner]
        }
        set seq $::env(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        if {![file exists $seq]} { fail "session: no $seq" }
        read_liberty $seq
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty $libs/$macro.lib
    }
    set_thread_count [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 2}]
    read_spef $spef

    # CONSTRAINTS
    if {$role eq "working"} {
        set ::clock_tree_built 1
        uplevel #0 [list source $sdc]
        set_propagated_clock [all_clocks]
        write_handoff $sdc $::env(HANDOFF_OUT) $odb $spef $corner
    } elseif {$role eq "handoff"} {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
            fail "$sdc still depends on the mean-arrival helper"
        }
        read_sdc $sdc
        if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
            source $::env(HANDOFF_CASE)
        }
    } else {
        fail "session: no such role: $role"
    }

    # SLACKS
    puts [format "figures %s %s %s %.6f %.6f %.6f %.6f" $mode $corner $role \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# HAND-OFF FORM
# Each variable that holds [at_mean_arrival CLOCK] becomes plain -clock CLOCK,
# and the delays given with it take the reference register's clock arrival in
# their place. An input delay adds the arrival, an output delay subtracts it.
# The timer takes the late arrival for -max and the early one for -min, on
# inputs and outputs alike, so each delay takes the arrival of its own side.
proc write_handoff {source target odb spef corner} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel

    set arrivals [dict create]
    foreach line $lines {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
            set words [set ::$variable]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                fail "$variable is '$words', so the clock tree gives no reference register"
            }
            set pin [lindex $words 3]
            dict set arrivals $variable [dict create clock $clock pin [sta::get_full_name $pin] \
                min [get_property $pin arrival_min_rise] max [get_property $pin arrival_max_rise]]
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            fail "$source: unparsed use of the helper: $line"
        }
    }
    if {![dict size $arrivals]} {
        fail "$source uses no at_mean_arrival"
    }

    set layout "[file normalize $odb] (sha256 [string range [lindex [exec sha256sum $odb] 0] 0 15])"
    set output {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend output "# Port delays count from the clock arrival at a reference register of the layout"
            lappend output "# $layout, with the parasitics of"
            lappend output "# [file normalize $spef] at $corner. They hold for that layout and corner only."
            lappend output "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
            set found [dict get $arrivals $variable]
            lappend output [format "# %s reaches %s at %.3f ps early and %.3f ps late" \
                $clock [dict get $found pin] [dict get $found min] [dict get $found max]]
            continue
        }
        set used ""
        dict for {variable found} $arrivals {
            if {[string first "\{*\}\$$variable" $line] >= 0} { set used $variable }
        }
        if {$used eq ""} {
            lappend output $line
            continue
        }
        set found [dict get $arrivals $used]
        if {![regexp "^(\\s*)(set_input_delay|set_output_delay)\\s+\\{\\*\\}\\\$$used\\s+(-min|-max)\\s+(\\S+)\\s+(\[^\\\\\]*)\$" $line -> indent command side delay rest] ||
            ![string is double -strict $delay] || [regexp {\-clock_fall|\-reference_pin|\-clock\M} $rest]} {
            fail "$source: unparsed line: $line"
        }
        set arrival [dict get $found [string range $side 1 end]]
        set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend output [format "%s%s -clock %s %s %.6f %s" $indent $command [dict get $found clock] $side $resolved $rest]
    }

    set channel [open $target w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "handoff: $target written"
}

# COMPARISON
# Every mode at every corner, a session each for the working and the hand-off
# constraints. Slacks must agree within 0.001 ps and TNS within 0.01 ps. The
# timer keeps times in single precision, which is about 0.0005 ps at 5 ns.
proc compare {out odb parasitics sdcs} {
    file mkdir $out/logs
    set script [file normalize [info script]]
    set failed 0
    set table {}
    foreach sdc $sdcs {
        if {![regexp {fre_(\w+)\.sdc$} $sdc -> mode]} {
            fail "$sdc is not named fre_MODE.sdc"
        }
        foreach corner $::corners {
            set handoff [file normalize $out/fre_${mode}_$corner.sdc]
            set figures [dict create]
            foreach role {working handoff} {
                set ::env(HANDOFF_ROLE) $role
                set ::env(HANDOFF_MODE) $mode
                set ::env(HANDOFF_CORNER) $corner
                set ::env(HANDOFF_ODB) [file normalize $odb]
                set ::env(HANDOFF_SPEF) [file normalize $parasitics/$corner.spef]
                set ::env(HANDOFF_SDC) [file normalize [expr {$role eq "working" ? $sdc : $handoff}]]
                set ::env(HANDOFF_OUT) $handoff
                set log $out/logs/${mode}_${corner}_$role.log
                set status [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1}]
                set channel [open $log]
                set text [read $channel]
                close $channel
                if {![regexp -line "^figures $mode $corner $role (\\S+) (\\S+) (\\S+) (\\S+)\$" $text -> setup setup_tns hold hold_tns]} {
                    puts "FAIL $mode $corner, $role session: no figures (exit status $status), see $log"
                    foreach line [lrange [split [string trim $text] \n] end-5 end] { puts "  $line" }
                    incr failed
                    continue
                }
                dict set figures $role [list $setup $setup_tns $hold $hold_tns]
            }
            if {[dict size $figures] != 2} continue
            lassign [dict get $figures working] setup setup_tns hold hold_tns
            lassign [dict get $figures handoff] setup_new setup_tns_new hold_new hold_tns_new
            set same [expr {abs($setup - $setup_new) <= 0.001 && abs($hold - $hold_new) <= 0.001 &&
                            abs($setup_tns - $setup_tns_new) <= 0.01 && abs($hold_tns - $hold_tns_new) <= 0.01}]
            set row [format "%-5s %-2s  %10.3f %10.3f  %12.3f %12.3f  %10.3f %10.3f  %12.3f %12.3f" $mode $corner \
                $setup $setup_new $setup_tns $setup_tns_new $hold $hold_new $hold_tns $hold_tns_new]
            lappend table $row
            if {$same} {
                puts "PASS $mode $corner: the hand-off constraints give the same slacks"
            } else {
                puts "FAIL $mode $corner: the hand-off constraints give other slacks"
                incr failed
            }
        }
    }
    set header [format "%-5s %-2s  %10s %10s  %12s %12s  %10s %10s  %12s %12s" mode "" \
        "setup" "hand-off" "setup TNS" "hand-off" "hold" "hand-off" "hold TNS" "hand-off"]
    set channel [open $out/handoff_compare.txt w]
    puts $channel "Slacks in ps on [file normalize $odb], working constraints against hand-off constraints"
    puts $channel $header
    puts $channel [join $table \n]
    puts $channel [expr {$failed ? "$failed differ or failed" : "all agree"}]
    close $channel
    puts $header
    puts [join $table \n]
    puts "$out/handoff_compare.txt: [expr {$failed ? "$failed differ or failed" : "all agree"}]"
    exit [expr {$failed > 0 || ![llength $table]}]
}

if {[info commands read_db] ne ""} {
    if {[catch session message]} {
        fail "session: $message"
    }
} else {
    set corners [expr {[info exists env(HANDOFF_CORNERS)] ? $env(HANDOFF_CORNERS) : {SS TT FF}}]
    if {[llength $argv] < 4} {
        fail "usage: tclsh scripts/handoff_sdc.tcl OUT ODB PARASITICS_DIR SDC..."
    }
    compare {*}[lrange $argv 0 2] [lrange $argv 3 end]
}
