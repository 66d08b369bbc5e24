# Designed clock trees, sourced by flow/cts.tcl.
#
# core_clk: the mux output feeds a root buffer beside it, the root feeds four
# trunk buffers through a feed buffer each, and each trunk buffer feeds the branch buffers of its part of
# the die. A branch buffer feeds the branch drivers near it: tap buffers for
# groups of free-running registers and clock gates. The tree builder builds only the
# short tree below each branch driver, and the branches are balanced
# afterwards by delay buffers ahead of the early ones. The SRAM clock pins
# hang on free register leaves (see flow/cts.tcl).
#
# Each lane: the mux output feeds a capture tap for the 72 capture registers
# next to the pins, and a packer buffer that feeds a tap for the lane's other
# free registers and the lane's clock gates (FIFO entries and head). The
# capture tap is balanced with the packer branch, because the lane's port
# registers are judged against their mean arrival.

namespace eval fre_tree {
    variable block
    variable tap_nets {}
    variable branches {}
    variable counter 0
}

proc fre_tree::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock_trees: no cell $name" }
    return $master
}

# Clock input pins on a net: {iterm kind x y}, kind flop, gate or macro.
proc fre_tree::clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
            set kind gate
        } elseif {$pin eq "CLK"} {
            set kind flop
        } else {
            error "clock_trees: [$inst getName]/$pin on clock net [$net getName] is not a clock pin"
        }
        lappend sinks [list $iterm $kind $x $y]
    }
    return $sinks
}

proc fre_tree::centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 2]}]
        set sy [expr {$sy + [lindex $item 3]}]
    }
    set n [llength $items]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Split items ({iterm kind x y}) by the median of their wider extent until
# no group holds more than limit items or spans more than span (dbu, in x
# plus y; 0 for no bound). The span keeps a group from straddling a macro: a
# tap of 19 registers on both sides of a chunk SRAM came 110 ps after the
# median tap (run 13's first tree).
proc fre_tree::bisect {items limit {span 0}} {
    if {[llength $items] < 2} { return [list $items] }
    set xs [lmap item $items {lindex $item 2}]
    set ys [lmap item $items {lindex $item 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $span)} { return [list $items] }
    set wide [expr {$width >= $height ? 2 : 3}]
    set sorted [lsort -integer -index $wide $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

# A point outside every macro (with a 2 um margin), nearest to the one given.
proc fre_tree::free_point {x y} {
    variable block
    set margin 2000
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin] + 1000, min([$core xMax] - 3000, $x))}]
    set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, $y))}]
    return [list $x $y]
}

# Move a cell to the core's nearest point to a port's pin, where it is
# legalized with the rest.
proc fre_tree::place_at_port {inst_name port_name} {
    variable block
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set bterm [$block findBTerm $port_name]
    if {$inst eq "NULL" || $bterm eq "NULL"} { error "clock_trees: no $inst_name or no port $port_name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [free_point $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# A clock buffer at a point, its output on a new clock net. Returns the inst.
proc fre_tree::add_buffer {name cell x y} {
    variable block
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block [master $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc fre_tree::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "clock_trees: [$inst getName] has no output net"
}

proc fre_tree::move_sinks {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A tap buffer for each group of free registers, at the group's centre.
# Returns the taps as branch-driver items {iterm-of-A kind x y}.
proc fre_tree::taps {prefix flops limit {span 0}} {
    variable tap_nets
    variable branches
    set drivers {}
    set index 0
    foreach group [bisect $flops $limit $span] {
        lassign [centroid $group] x y
        set tap [add_buffer ${prefix}_tap$index BUFx12f_ASAP7_75t_SL $x $y]
        move_sinks $group [output_net $tap]
        lappend tap_nets [output_net $tap]
        lappend branches [list $prefix $tap]
        lassign [free_point $x $y] x y
        lappend drivers [list [$tap findITerm A] tap $x $y]
        incr index
    }
    return $drivers
}

# Every clock gate's output net gets a tree of its own.
proc fre_tree::gate_branches {prefix gates} {
    variable tap_nets
    variable branches
    foreach item $gates {
        set gate [[lindex $item 0] getInst]
        lappend tap_nets [output_net $gate]
        lappend branches [list $prefix $gate]
    }
    return $gates
}

proc fre_tree::build_core {root_name mux_name port_name} {
    variable block
    variable tap_nets
    variable branches
    set block [ord::get_db_block]
    lassign [place_at_port $mux_name $port_name] mux_x mux_y
    set root_net [$block findNet $root_name]
    if {$root_net eq "NULL"} { error "clock_trees: no net $root_name" }
    set flops {}
    set gates {}
    foreach item [clock_sinks $root_net] {
        switch [lindex $item 1] {
            flop { lappend flops $item }
            gate { lappend gates [[lindex $item 0] getInst] }
            macro { error "clock_trees: macro clock pins must be held back before the core tree is built" }
        }
    }
    # Gates of at most 24 registers, placed among them, and taps of at most
    # 32 free registers, so that the builder's tree below each is one level
    # of short leaf nets.
    split_gates $gates 24
    set gate_items [lsearch -all -inline -index 1 [clock_sinks $root_net] gate]
    set drivers [concat [taps core $flops 32 40000] [gate_branches core $gate_items]]
    foreach item $gate_items { [[lindex $item 0] getInst] swapMaster [master ICGx2_ASAP7_75t_SL] }

    # Trunk: branch drivers in 32 groups by location, each fed by a branch
    # buffer; the branch buffers in four groups, each fed by a trunk buffer;
    # the trunk buffers fed by the root beside the clock mux. A flatter H-tree
    # from the centre of the core, tried first, was 40 ps later at its leaves,
    # since the clock pin is on the south edge.
    set level $drivers
    foreach {prefix cell parts} {core_branch BUFx16f_ASAP7_75t_SL 32 core_trunk BUFx24_ASAP7_75t_SL 4} {
        set limit [expr {int(ceil([llength $level] / double($parts)))}]
        set next {}
        set index 0
        foreach group [bisect $level $limit] {
            lassign [centroid $group] x y
            set buffer [add_buffer $prefix$index $cell $x $y]
            move_sinks $group [output_net $buffer]
            lassign [free_point $x $y] x y
            lappend next [list [$buffer findITerm A] buffer $x $y]
            incr index
        }
        puts "clock_trees: [llength $next] $prefix buffers over [llength $level] loads"
        set level $next
    }
    # Each trunk buffer gets a feed of its own beside the root, so that the
    # root drives four short stubs rather than one Steiner tree across half
    # the die, and each long wire has one driver and one load.
    set root [add_buffer core_root BUFx24_ASAP7_75t_SL $mux_x [expr {$mux_y + 1080}]]
    set index 0
    foreach item $level {
        set feed [add_buffer core_feed$index BUFx24_ASAP7_75t_SL [expr {$mux_x + (2 * $index - 3) * 1500}] [expr {$mux_y + 3240}]]
        [lindex $item 0] connect [output_net $feed]
        [$feed findITerm A] connect [output_net $root]
        incr index
    }
    [$root findITerm A] connect $root_net
    [$block findInst $mux_name] swapMaster [master AO22x2_ASAP7_75t_SL]

    # The root and trunk nets cross half the die. Double width halves their
    # resistance, and double spacing keeps the coupling of the wider wire.
    create_ndr -name clock_trunk -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
        -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
    foreach inst [$block getInsts] {
        if {[regexp {^core_(root|feed[0-9]+|trunk[0-9]+)$} [$inst getName]]} {
            assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
        }
    }
    puts "clock_trees: core_clk: [llength $flops] free registers on [expr {[llength $drivers] - [llength $gate_items]}] taps, [llength $gate_items] clock gates"
}

proc fre_tree::build_lane {lane root_name mux_name port_name} {
    variable block
    set block [ord::get_db_block]
    place_at_port $mux_name $port_name
    set root_net [$block findNet $root_name]
    if {$root_net eq "NULL"} { error "clock_trees: no net $root_name" }
    set capture {}
    set others {}
    set gates {}
    foreach item [clock_sinks $root_net] {
        set name [[[lindex $item 0] getInst] getName]
        switch [lindex $item 1] {
            flop {
                if {[string match "u_lane${lane}_rx.capture_q*" $name]} {
                    lappend capture $item
                } else {
                    lappend others $item
                }
            }
            gate { lappend gates $item }
            macro { error "clock_trees: a macro on lane clock $root_name" }
        }
    }
    if {[llength $capture] != 72} { error "clock_trees: lane $lane has [llength $capture] capture registers, not 72" }
    # Capture branch: one tap next to the column.
    set capture_drivers [taps lane${lane}_capture $capture 72]
    # Packer branch: a buffer that feeds the other registers' tap and the gates.
    set packer_drivers [concat [taps lane${lane}_packer $others 512] [gate_branches lane$lane $gates]]
    lassign [centroid $packer_drivers] x y
    set packer [add_buffer lane${lane}_branch BUFx16f_ASAP7_75t_SL $x $y]
    move_sinks $packer_drivers [output_net $packer]
    [$packer findITerm A] connect $root_net
    foreach item $capture_drivers {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $root_net
    }
    [$block findInst $mux_name] swapMaster [master AO22x2_ASAP7_75t_SL]
    foreach item $gates { [[lindex $item 0] getInst] swapMaster [master ICGx2_ASAP7_75t_SL] }
    puts "clock_trees: lane $lane, 72 capture registers on their own tap, [llength $others] registers and [llength $gates] clock gates on the packer branch"
}

# The branch drivers of a built tree, found again by name in a later session:
# taps by their names, clock gates by their cell, each under its domain.
proc fre_tree::find_branches {} {
    variable block
    variable branches
    set block [ord::get_db_block]
    set branches {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(core|lane[0-3]_capture|lane[0-3]_packer)_tap[0-9]+$} $name -> domain]} {
            lappend branches [list $domain $inst]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set domain [expr {[regexp {^u_lane([0-3])_fifo\.g_entry} $name -> lane] ? "lane$lane" : "core"}]
            lappend branches [list $domain $inst]
        }
    }
}

# Register and macro clock pins below a branch driver, through the tree's buffers.
proc fre_tree::branch_sinks {inst} {
    set sinks {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend queue [output_net $load]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                lappend sinks "[$load getName]/CLK"
            }
        }
    }
    return $sinks
}

proc fre_tree::latency {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "clock_trees: no pin $pin_name in the timer" }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[sta::time_sta_ui [$path arrival]]}]
}

# Mean, lowest and highest register latency of each branch, in ps.
proc fre_tree::branch_figures {} {
    variable branches
    sta::worst_slack_cmd max
    set figures {}
    foreach branch $branches {
        lassign $branch domain inst
        set values {}
        foreach pin [branch_sinks $inst] {
            set value [latency $pin]
            if {$value ne ""} { lappend values $value }
        }
        if {![llength $values]} { error "clock_trees: branch [$inst getName] has no timed register" }
        set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        lappend figures [list $domain $inst $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $figures
}

proc fre_tree::report_branches {title} {
    puts "clock_trees: $title"
    foreach figure [lsort -index 0 [branch_figures]] {
        lassign $figure domain inst mean low high count
        puts [format "  %-14s %-55s %5d regs  mean %6.1f  min %6.1f  max %6.1f ps" $domain [$inst getName] $count $mean $low $high]
    }
}

# Delay buffers ahead of the early branches of one domain, so that every
# branch's mean latency comes within tolerance of the latest one. offsets
# maps a branch driver's name to {offset tolerance} in ps: that branch is
# brought to the latest one plus the offset (useful skew), within its own
# tolerance, and may also take the smallest buffer.
proc fre_tree::balance {domain_regexp tolerance rounds {offsets {}}} {
    variable block
    variable counter
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set figures [lsearch -all -inline -regexp -index 0 [branch_figures] $domain_regexp]
        if {![llength $figures]} { error "clock_trees: no branch matches $domain_regexp" }
        set target [tcl::mathfunc::max {*}[lmap figure $figures {lindex $figure 2}]]
        set inserted 0
        foreach figure $figures {
            lassign $figure domain inst mean
            set goal $target
            set within $tolerance
            set candidates {HB4xp67_ASAP7_75t_SL 58 HB3xp67_ASAP7_75t_SL 45 HB2xp67_ASAP7_75t_SL 35 BUFx4_ASAP7_75t_SL 25}
            if {[dict exists $offsets [$inst getName]]} {
                lassign [dict get $offsets [$inst getName]] offset within
                set goal [expr {$target + $offset}]
                lappend candidates BUFx2_ASAP7_75t_SL 15
            }
            set deficit [expr {$goal - $mean}]
            if {$deficit <= $within} continue
            # One cell per branch and round, the slowest whose delay at SS
            # (about, driving a tree buffer or a gate) fits in the deficit.
            set cell ""
            foreach {candidate delay} $candidates {
                if {$delay <= $deficit} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq ""} continue
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set iterm [$inst findITerm $input]
            set net [$iterm getNet]
            lassign [$inst getLocation] x y
            set name clock_balance[incr counter]
            set buffer [add_buffer $name $cell [expr {$x - 1000}] $y]
            [$buffer findITerm A] connect $net
            $iterm disconnect
            $iterm connect [output_net $buffer]
            incr inserted
        }
        puts [format "clock_trees: balance %s round %d: target %.1f ps, %d delay cells" $domain_regexp $round $target $inserted]
        if {!$inserted} break
    }
}

# Clock gates split by location: each gate keeps at most limit registers
# next to it, and a copy of the gate, with the same enable, clock and test
# enable, is placed at the centre of each other group. The tree below a gate
# is then short, so its registers are not far behind the free ones.
proc fre_tree::split_gates {gates limit} {
    variable block
    variable counter
    set copies 0
    foreach gate $gates {
        set output [output_net $gate]
        set flops [lsearch -all -inline -index 1 [clock_sinks $output] flop]
        set groups [bisect $flops $limit 40000]
        lassign [centroid [lindex $groups 0]] x y
        lassign [free_point $x $y] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        foreach group [lrange $groups 1 end] {
            set name "clock_split[incr counter]"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            lassign [centroid $group] x y
            lassign [free_point $x $y] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            move_sinks $group $net
            incr copies
        }
    }
    puts "clock_trees: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}] of at most $limit registers"
}

proc fre_tree::gates_on {net_name} {
    variable block
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    return [lmap item [lsearch -all -inline -index 1 [clock_sinks $net] gate] {[lindex $item 0] getInst}]
}

# Output nets of every clock gate whose clock comes from a net.
proc fre_tree::gate_nets {net_name} {
    return [lmap gate [gates_on $net_name] {output_net $gate}]
}

# Register clock pins of a domain, through buffers and clock gates.
proc fre_tree::domain_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                continue
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match HB* [$master getName]]} {
                lappend queue [output_net $load]
            } elseif {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [output_net $load] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$load getName]/CLK"
            }
        }
    }
    return $sinks
}

proc fre_tree::report_domain {title net_name} {
    variable block
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set values {}
    foreach pin [domain_sinks [$block findNet $net_name]] {
        set value [latency $pin]
        if {$value ne ""} { lappend values $value }
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    puts [format "clock_trees: %s %s: %d registers, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" $title $net_name \
              [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
