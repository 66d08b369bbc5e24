# Held wiring for the ECO's detailed routes (flow/eco_apply.tcl,
# flow/eco_clean.tcl).
#
# Read from a database, detailed_route routes every net again: with 16 delay
# cells it assigned tracks to 689,000 wires and stood at 33 GB a fifth of the
# way through its first pass. So every other routed net is held as special
# wiring, which the router takes as fixed shapes. A held net must lose its
# guides for that time, or the router stops with DRT-0218, and its own wire is
# detached, or the router's write-back deletes it. That write-back also ends
# in a segmentation fault (dbITerm::setAccessPoint) while the access points of
# the first route are in the database, so they are removed and the router
# makes its own.
#
# The router does not apply the corner spacing rule between its new wires
# and held ones: run 13's ECO left 7 such violations. flow/eco_clean.tcl
# finds them with the router's own rule check and routes both nets again.

namespace eval eco_hold {
    variable held {}
    variable guides
    variable wires
}

# Holds every routed signal net whose name is not a key of the dict free.
proc eco_hold::hold {block free} {
    variable held
    variable guides
    variable wires
    set held {}
    set guides [dict create]
    set wires [dict create]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set iterator [odb::new_dbWirePathItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} {
            continue
        }
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set guides [$net getName] $saved
        $net clearGuides
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $iterator $wire
        while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
            while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[odb::dbShape_isVia $shape]} {
                    set via [odb::dbShape_getTechVia $shape]
                    if {$via eq "NULL"} {
                        set via [odb::dbShape_getVia $shape]
                    }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set box [odb::dbShape_getBox $shape]
                    odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        odb::dbWire_detach $wire
        dict set wires [$net getName] $wire
        $net setSpecial
        lappend held $net
    }
    return [llength $held]
}

# Removes the access points of the last route, which the router's write-back
# trips over.
proc eco_hold::clear_access_points {block} {
    set access_points [$block getAccessPoints]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach access_point $access_points {
        odb::dbAccessPoint_destroy $access_point
    }
}

# Gives each held net back its own wire and guides.
proc eco_hold::release {} {
    variable held
    variable guides
    variable wires
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        odb::dbWire_attach [dict get $wires [$net getName]] $net
        foreach saved [dict get $guides [$net getName]] {
            lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
    set held {}
}

# Nets named in a router or rule-check report, as {violation {net ...}} pairs.
# A srcs token is plain or net:NAME, iterm:INST/PIN, bterm:PORT or inst:NAME;
# special nets and instances are left out.
proc eco_hold::report_violations {block report} {
    set violations {}
    set type ""
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            continue
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
            set found {}
            # split by blanks, not as a Tcl list, so that escaped brackets stay
            foreach token [regexp -all -inline {\S+} $names] {
                set kind ""
                regexp {^(net|iterm|bterm|inst|obstruction):(.*)$} $token -> kind token
                set name [string map {\\ {}} $token]
                set net NULL
                switch -- $kind {
                    iterm {
                        foreach candidate [list $token $name] {
                            set cut [string last / $candidate]
                            set inst [$block findInst [string range $candidate 0 [expr {$cut - 1}]]]
                            if {$inst ne "NULL"} {
                                set iterm [$inst findITerm [string range $candidate [expr {$cut + 1}] end]]
                                if {$iterm ne "NULL"} { set net [$iterm getNet] }
                                break
                            }
                        }
                    }
                    bterm {
                        set bterm [$block findBTerm $name]
                        if {$bterm ne "NULL"} { set net [$bterm getNet] }
                    }
                    inst - obstruction {}
                    default {
                        # database names keep the backslashes of escaped brackets
                        set net [$block findNet $token]
                        if {$net eq "NULL"} {
                            set net [$block findNet $name]
                        }
                        if {$net eq "NULL"} {
                            error "eco_hold: no net $token, named in $report"
                        }
                    }
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend found [$net getName]
                }
            }
            lappend violations [list $type [lsort -unique $found]]
            continue
        }
        if {[regexp {^\s*bbox} $line] || [string trim $line] eq ""} {
            continue
        }
        error "eco_hold: unparsed line in $report: $line"
    }
    close $file
    return $violations
}

# Removes the buffer or delay cell NAME and joins its two nets; returns the
# joined net's name. Used for the hold buffers that the shift repair on the
# global routes put on shared nets (flow/eco.tcl). With unwire, both nets
# lose their wires, and the joined net takes the route guides of both, which
# cover every pin; the join is made outside any incremental global route,
# since inside one it stopped with GRT-0703 (no segment at a pin's
# position), with or without the wires.
proc eco_hold::unbuffer {name {unwire 0}} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_hold: no instance $name to remove"
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "eco_hold: $name ([[$inst getMaster] getName]) is not a buffer"
    }
    set out_net [[lindex $outputs 0] getNet]
    set saved {}
    if {$unwire} {
        foreach net [list [[lindex $inputs 0] getNet] $out_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            }
        }
    }
    set load NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            set load $iterm
            break
        }
    }
    if {$load eq "NULL"} {
        error "eco_hold: $name drives no instance"
    }
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
        error "eco_hold: the timer finds no single cell $name"
    }
    remove_buffers $cells
    if {[$block findInst $name] ne "NULL"} {
        error "eco_hold: $name was not removed"
    }
    set joined [$load getNet]
    if {$unwire} {
        if {[$joined getWire] ne "NULL"} {
            odb::dbWire_destroy [$joined getWire]
        }
        $joined clearGuides
        foreach item [lsort -unique $saved] {
            lassign $item layer via_layer x1 y1 x2 y2 congested jumper term
            set guide [odb::dbGuide_create $joined $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
    return [$joined getName]
}

# Rule-check boxes for the ECO's nets: each net's terminals, 2 um around,
# merged where they overlap.
proc eco_hold::net_boxes {block names} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_hold: no net $name"
        }
        set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        if {$x1 > $x2} {
            error "eco_hold: net $name has no terminal"
        }
        lappend boxes [list [expr {int($x1 - $margin)}] [expr {int($y1 - $margin)}] [expr {int($x2 + $margin)}] [expr {int($y2 + $margin)}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set out {}
        foreach box $boxes {
            lassign $box ax1 ay1 ax2 ay2
            set joined 0
            for {set i 0} {$i < [llength $out]} {incr i} {
                lassign [lindex $out $i] bx1 by1 bx2 by2
                if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                    lset out $i [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend out $box
            }
        }
        set boxes $out
    }
    return $boxes
}
