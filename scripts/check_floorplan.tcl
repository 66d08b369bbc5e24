set passed 0
set failed 0

proc result {good item text} {
    if {$good} {
        puts "PASS $item: $text"
        incr ::passed
    } else {
        puts "FAIL $item: $text"
        incr ::failed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# READ
if {![info exists env(FLOORPLAN_DB)] || ![file exists $env(FLOORPLAN_DB)]} {
    result 0 database "no placed database (set FLOORPLAN_DB)"
    finish
}
read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A test case damages the design here, in memory only.
if {[info exists env(FLOORPLAN_CASE)] && $env(FLOORPLAN_CASE) ne ""} {
    source $env(FLOORPLAN_CASE)
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc corners {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

set die_box [$block getDieArea]
lassign [list [um [$die_box xMin]] [um [$die_box yMin]] [um [$die_box xMax]] [um [$die_box yMax]]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_box [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]

# PIN ORDER
# The pins of the database, and of the abstract when FLOORPLAN_LEF names one,
# must lie on the edges and in the order of the pin order tables.
set parser [file join [file dirname [info script]] pin_table.tcl]
set pin_doc [file join [file dirname [info script]] .. doc interface.rst]
set planned_pins [dict create]
set planned_order [dict create west {} east {} south {} north {}]
if {[catch {exec tclsh $parser $pin_doc 2>@1} table]} {
    result 0 pins/table "the pin order can't be read: $table"
} else {
    foreach line [split $table \n] {
        lassign $line edge place name layer position
        dict set planned_pins $name [list $edge $layer]
        dict lappend planned_order $edge $name
    }
    result [expr {[dict size $planned_pins] > 0}] pins/table "[dict size $planned_pins] pins in the pin order tables"
}

proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $::die_x0 + 0.01} { return west }
    if {$x1 >= $::die_x1 - 0.01} { return east }
    if {$y0 <= $::die_y0 + 0.01} { return south }
    if {$y1 >= $::die_y1 - 0.01} { return north }
    return inside
}

proc first_few {names} {
    return [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " ..." : ""}]
}

# Shapes is a dictionary of pin name to {x0 y0 x1 y1 layer}, in um.
proc check_order {label shapes} {
    set absent {}
    set unlisted {}
    set off_edge {}
    set off_layer {}
    dict for {name planned} $::planned_pins {
        if {![dict exists $shapes $name]} { lappend absent $name }
    }
    set found [dict create west {} east {} south {} north {}]
    dict for {name box} $shapes {
        if {![dict exists $::planned_pins $name]} {
            lappend unlisted $name
            continue
        }
        lassign [dict get $::planned_pins $name] edge layer
        set side [pin_edge $box]
        if {$side ne $edge} {
            lappend off_edge "$name on $side ($edge planned)"
            continue
        }
        if {[lindex $box 4] ne $layer} {
            lappend off_layer "$name on [lindex $box 4] ($layer planned)"
        }
        lassign $box x0 y0 x1 y1
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        dict lappend found $edge [list $along $name]
    }
    result [expr {![llength $absent]}] $label/listed "[llength $absent] pins of the table missing [first_few $absent]"
    result [expr {![llength $unlisted]}] $label/unlisted "[llength $unlisted] pins not in the table [first_few $unlisted]"
    result [expr {![llength $off_edge]}] $label/edge "[llength $off_edge] pins off their edge [first_few $off_edge]"
    result [expr {![llength $off_layer]}] $label/layer "[llength $off_layer] pins off their layer [first_few $off_layer]"
    foreach edge {west east south} {
        set placed [lmap entry [lsort -real -index 0 [dict get $found $edge]] { lindex $entry 1 }]
        set planned {}
        foreach name [dict get $::planned_order $edge] {
            if {[dict exists $shapes $name]} { lappend planned $name }
        }
        set fault ""
        for {set place 0} {$place < max([llength $placed], [llength $planned])} {incr place} {
            if {[lindex $placed $place] ne [lindex $planned $place]} {
                set fault "place [expr {$place + 1}] holds [lindex $placed $place] where the table has [lindex $planned $place]"
                break
            }
        }
        if {![llength $placed]} {
            set fault "no pins"
        }
        result [expr {$fault eq ""}] $label/$edge [expr {$fault eq "" ? "[llength $placed] pins in the table's order" : $fault}]
    }
}

set shapes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![dict exists $shapes [$bterm getName]]} {
                dict set shapes [$bterm getName] [list {*}[corners $box] [[$box getTechLayer] getName]]
            }
        }
    }
}
check_order pin_order $shapes

# Abstract pins: the first rectangle of each signal pin, against the
# abstract's own outline
if {[info exists env(FLOORPLAN_LEF)] && $env(FLOORPLAN_LEF) ne ""} {
    set lef_shapes [dict create]
    if {[catch {open $env(FLOORPLAN_LEF)} channel]} {
        result 0 abstract "the abstract can't be read: $channel"
    } else {
        set pin ""
        set width ""
        set height ""
        set use SIGNAL
        set layer ""
        set box {}
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
            if {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
                set use SIGNAL
                set layer ""
                set box {}
            }
            if {$pin eq ""} continue
            regexp {^USE\s+(\w+)} $line -> use
            regexp {^LAYER\s+(\S+)\s*;} $line -> layer
            if {$box eq "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                set box [list $x0 $y0 $x1 $y1 $layer]
            }
            if {$line eq "END $pin"} {
                if {$use ni {POWER GROUND}} {
                    if {$box eq ""} {
                        result 0 abstract/$pin "the pin has no rectangle"
                    } else {
                        dict set lef_shapes $pin $box
                    }
                }
                set pin ""
            }
        }
        close $channel
        set size [expr {$width eq "" ? {} : [list $width $height]}]
        if {[llength $size] != 2} {
            result 0 abstract "$env(FLOORPLAN_LEF) gives no SIZE"
        } elseif {abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
            result 0 abstract [format "abstract of %s x %s um on a die of %.3f x %.3f um" {*}$size $die_width $die_height]
        } else {
            result 1 abstract "[dict size $lef_shapes] signal pins in $env(FLOORPLAN_LEF)"
            check_order abstract $lef_shapes
        }
    }
} else {
    puts "NOTE abstract: none given (FLOORPLAN_LEF), so only the database's pins are judged"
}

# A check of the hand-off views needs only the pins.
if {[info exists env(FLOORPLAN_ONLY)] && $env(FLOORPLAN_ONLY) ne ""} {
    if {$env(FLOORPLAN_ONLY) ne "pins"} {
        result 0 only "FLOORPLAN_ONLY is $env(FLOORPLAN_ONLY), and only pins can be judged alone"
    }
    finish
}

# OUTLINE AND UTILIZATION
# The die is sized for 52% at synthesis. Scan flops are counted as the plain
# flops they replace, and taps and the placer's buffers are left out, so the
# figure is the one the die was sized by.
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result [expr {$aspect <= 1.5 + 1e-3}] outline [format "%.2f x %.2f um, aspect %.3f (at most 1.5)" $die_width $die_height $aspect]

set sized 0.0
set placed 0.0
set macro_area 0.0
set libraries [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [$master isFiller]} {
        continue
    }
    set placed [expr {$placed + $area}]
    if {[regexp {^(input|output|wire|rebuffer|split|place|max_cap|max_length)\d} [$inst getName]]} {
        continue
    }
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set plain [$libraries findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
        if {$plain ne "NULL"} {
            set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
        }
    }
    set sized [expr {$sized + $area}]
}
set sized_pct [expr {100 * ($sized + $macro_area) / $core_area}]
set placed_pct [expr {100 * ($placed + $macro_area) / $core_area}]
result [expr {abs($sized_pct - 52) <= 3}] utilization \
    [format "%.1f%% as sized (52 planned, 3 either way), %.1f%% with scan flops and buffers" $sized_pct $placed_pct]

# MACROS
# suffix master column orientation pin_side
set plan {
    u_key0    fakeram7_64x256    keys   MY east
    u_context fakeram7_64x256    keys   MY east
    u_key1    fakeram7_64x256    keys   MY east
    u_hole0   fakeram7_64x256    holes  R0 west
    u_hole1   fakeram7_64x256    holes  R0 west
    u_chunk0  fakeram7_256x256   pair0  MY east
    u_chunk1  fakeram7_256x256   pair0  MY east
    u_chunk2  fakeram7_256x256   pair1  R0 west
    u_chunk3  fakeram7_256x256   pair1  R0 west
    u_link    fakeregfile_128x64 channel R0 west
    u_free    fakeregfile_128x64 channel R0 west
}
# west edge of each column on a 290 um die, scaled to the real width
set column_x {keys 56 holes 126 pair0 166 pair1 239 channel 215}
set column_tolerance 10.0

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {suffix master column orient side} $plan {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${suffix}\$" [$inst getName]]} {
            dict lappend macros $suffix $inst
        }
    }
}
set found_all 1
foreach {suffix master column orient side} $plan {
    if {![dict exists $macros $suffix] || [llength [dict get $macros $suffix]] != 1} {
        result 0 macro/$suffix "expected one $master named *$suffix"
        set found_all 0
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
result [expr {$macro_count == 11}] macros "$macro_count macros (11 planned)"
if {!$found_all} {
    finish
}

proc macro {suffix} {
    return [lindex [dict get $::macros $suffix] 0]
}

# The side of the macro on which its signal pins lie.
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_of $iterm] px0 py0 px1 py1
        set sum [expr {$sum + ($px0 + $px1) / 2}]
        incr count
    }
    if {$count == 0} { return none }
    set mean [expr {$sum / $count}]
    return [expr {abs($mean - $x0) < abs($mean - $x1) ? "west" : "east"}]
}

# How many of the cells that share a net with the macro's signal pins lie
# west and east of its centre. Clock and other nets of wide fanout are left
# out, since their loads lie all over the die.
proc logic_sides {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            if {[string match TIE* [[$cell getMaster] getName]]} continue
            lassign [box_of $cell] cx0 cy0 cx1 cy1
            if {($cx0 + $cx1) / 2 < $centre} { incr west } else { incr east }
        }
    }
    return [list $west $east]
}

set scale [expr {$die_width / 290.0}]
set columns [dict create]
foreach {suffix master column orient side} $plan {
    set inst [macro $suffix]
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend columns $column $x0
    set status [$inst getPlacementStatus]
    result [expr {$status in {FIRM LOCKED COVER}}] macro/$suffix/fixed "placement status $status"
    set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
    result $inside macro/$suffix/inside [format "at %.2f %.2f to %.2f %.2f" $x0 $y0 $x1 $y1]
    if {$orient ne "-"} {
        result [expr {[$inst getOrient] eq $orient}] macro/$suffix/orientation "[$inst getOrient] ($orient planned)"
        set planned_x [expr {[dict get $column_x $column] * $scale}]
        result [expr {abs($x0 - $planned_x) <= $column_tolerance}] macro/$suffix/column \
            [format "west edge at %.2f um (%s column planned at %.2f, within %.0f)" $x0 $column $planned_x $column_tolerance]
    }
    set facing [pin_side $inst]
    if {$side ne "-"} {
        result [expr {$facing eq $side}] macro/$suffix/pin_edge "pins face $facing ($side planned)"
    }
    lassign [logic_sides $inst] west east
    if {$west + $east == 0} {
        result 0 macro/$suffix/logic "no cell shares a net with its pins"
    } else {
        set facing_share [expr {100.0 * ($facing eq "west" ? $west : $east) / ($west + $east)}]
        result [expr {$facing_share > 50}] macro/$suffix/logic \
            [format "%.0f%% of the %d cells on its nets lie on its pin side (%s)" $facing_share [expr {$west + $east}] $facing]
    }
}

# Members of a column share one west edge, and the columns run west to east.
set previous -1e9
foreach column {keys holes pair0 pair1} {
    set edges [dict get $columns $column]
    set spread [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
    result [expr {$spread < 0.5}] column/$column [format "west edges spread over %.2f um" $spread]
    set west [tcl::mathfunc::min {*}$edges]
    result [expr {$west > $previous}] column/$column/order [format "west edge %.2f um, east of the column before" $west]
    set previous $west
}

# The keys and context column holds u_key0, u_context and u_key1 from the south.
set stack_y [lmap suffix {u_key0 u_context u_key1} { lindex [box_of [macro $suffix]] 1 }]
result [expr {$stack_y eq [lsort -real $stack_y]}] column/keys/stack "u_key0, u_context and u_key1 from the south"

# Bytes 0 to 31 of every chunk are in the north row.
foreach {north south} {u_chunk0 u_chunk1 u_chunk2 u_chunk3} {
    set north_y [lindex [box_of [macro $north]] 1]
    set south_y [lindex [box_of [macro $south]] 1]
    result [expr {$north_y > $south_y}] macro/$north/row "$north north of $south"
}

# The regfiles close the chunk channel, one at each end.
set channel_west [lindex [box_of [macro u_chunk0]] 2]
set channel_east [lindex [box_of [macro u_chunk2]] 0]
set chunk_bottom [lindex [box_of [macro u_chunk1]] 1]
set chunk_top [lindex [box_of [macro u_chunk0]] 3]
set channel_middle [expr {($chunk_bottom + $chunk_top) / 2}]
set ends {}
foreach suffix {u_link u_free} {
    lassign [box_of [macro $suffix]] x0 y0 x1 y1
    result [expr {$x0 >= $channel_west && $x1 <= $channel_east}] macro/$suffix/channel \
        [format "x %.2f to %.2f, in the chunk channel %.2f to %.2f" $x0 $x1 $channel_west $channel_east]
    lappend ends [expr {($y0 + $y1) / 2 > $channel_middle ? "north" : "south"}]
}
result [expr {$ends eq {south north}}] regfile_ends "u_link at the [lindex $ends 0] end, u_free at the [lindex $ends 1] end (south and north planned)"

# MACRO SPACING
# Macros must stand at least 2.16 um apart, because abutting edges leave M4
# spacing violations at their pins. The distance is taken as the larger of the
# x and y gaps, so it is the gap across facing edges and never passes a
# corner that touches.
set macro_gap 2.16
set close_pairs 0
set suffixes [lmap {suffix master column orient side} $plan { set suffix }]
foreach first $suffixes {
    lassign [box_of [macro $first]] ax0 ay0 ax1 ay1
    foreach second [lrange $suffixes [expr {[lsearch $suffixes $first] + 1}] end] {
        lassign [box_of [macro $second]] bx0 by0 bx1 by1
        set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap [expr {max($x_gap, $y_gap)}]
        if {$gap < $macro_gap - 0.001} {
            set facing [expr {$x_gap > $y_gap ? "side by side" : "stacked"}]
            result 0 macros/gap/$first/$second [format "%.3f um apart, %s (%.2f at least)" $gap $facing $macro_gap]
            incr close_pairs
        }
    }
}
if {$close_pairs == 0} {
    result 1 macros/gap [format "every pair of the %d macros at least %.2f um apart" [llength $suffixes] $macro_gap]
}

# KEEP-OUTS
# Rows stop 2 um short of every macro, and the strip behind the hole lists
# holds a placement blockage.
set halo 2.0
set intruding 0
set macro_boxes {}
foreach {suffix master column orient side} $plan {
    lappend macro_boxes [box_of [macro $suffix]]
}
foreach row [$block getRows] {
    lassign [box_of $row] rx0 ry0 rx1 ry1
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$rx0 < $x1 + $halo - 0.01 && $rx1 > $x0 - $halo + 0.01 && $ry0 < $y1 + $halo - 0.01 && $ry1 > $y0 - $halo + 0.01} {
            incr intruding
        }
    }
}
result [expr {$intruding == 0}] keepout/halo "$intruding rows reach into the 2 um halo of a macro"

# Where the hole lists stand further from chunk pair 0 than two halos, the
# strip behind them must hold a placement blockage.
lassign [box_of [macro u_hole0]] hx0 hole_bottom hole_east hy1
set hole_top [lindex [box_of [macro u_hole1]] 3]
set pair0_west [lindex [box_of [macro u_chunk1]] 0]
if {$pair0_west - $hole_east <= 2 * $halo} {
    result 1 keepout/hole_strip [format "the hole lists stand %.2f um from chunk pair 0, inside their halos" [expr {$pair0_west - $hole_east}]]
} else {
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_of $blockage] bx0 by0 bx1 by1
        if {$bx0 <= $hole_east + 0.1 && $bx1 >= $pair0_west - 0.1 && $by0 <= $hole_bottom + 0.1 && $by1 >= $hole_top - 0.1} {
            set covered 1
        }
    }
    result $covered keepout/hole_strip [format "placement blockage over %.2f to %.2f um behind the hole lists" $hole_east $pair0_west]
}

# PINS
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getRoutingLevel]]
        }
    }
    return {}
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $::die_x0 + 0.01} { return west }
    if {$x1 >= $::die_x1 - 0.01} { return east }
    if {$y0 <= $::die_y0 + 0.01} { return south }
    if {$y1 >= $::die_y1 - 0.01} { return north }
    return inside
}

proc along {box} {
    lassign $box x0 y0 x1 y1
    set edge [edge_of $box]
    return [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
}

proc planned_edge {name} {
    if {[string match rx_* $name]} { return west }
    if {[string match eg_* $name]} { return east }
    return south
}

set misplaced {}
set unplaced {}
set high_pins {}
set outside {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {$box eq ""} {
        lappend unplaced $name
        continue
    }
    if {[edge_of $box] ne [planned_edge $name]} {
        lappend misplaced "$name on [edge_of $box]"
    }
    set layer [expr {[planned_edge $name] eq "south" ? 5 : 4}]
    if {[lindex $box 4] != $layer} {
        lappend high_pins "$name on M[lindex $box 4]"
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < $die_x0 - 0.001 || $y0 < $die_y0 - 0.001 || $x1 > $die_x1 + 0.001 || $y1 > $die_y1 + 0.001} {
        lappend outside $name
    }
}
result [expr {![llength $unplaced]}] pins/placed "[llength $unplaced] pins without a shape [lrange $unplaced 0 4]"
result [expr {![llength $misplaced]}] pins/edge "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result [expr {![llength $outside]}] pins/inside "[llength $outside] pins reach outside the die [lrange $outside 0 4]"
result [expr {![llength $high_pins]}] pins/layer "[llength $high_pins] pins off M4 on the west and east edges and M5 on the south [lrange $high_pins 0 4]"

# A bus runs in bit order, lowest bit first from the south or the west.
proc bus_order {bus width} {
    set last -1e9
    for {set bit 0} {$bit < $width} {incr bit} {
        set box [pin_box "$bus\[$bit\]"]
        if {$box eq ""} { return "$bus\[$bit\] has no shape" }
        set here [along $box]
        if {$here <= $last} { return "$bus\[$bit\] is out of order" }
        set last $here
    }
    return ""
}

proc span {names} {
    set low 1e9
    set high -1e9
    foreach name $names {
        set box [pin_box $name]
        if {$box eq ""} continue
        set low [expr {min($low, [along $box])}]
        set high [expr {max($high, [along $box])}]
    }
    return [list $low $high]
}

# Lanes from the south, each centred on its clock
set lane_top -1e9
for {set lane 0} {$lane < 4} {incr lane} {
    set fault [bus_order rx_data$lane 72]
    if {$fault eq ""} {
        set clock [along [pin_box rx_fclk$lane]]
        set below [along [pin_box "rx_data$lane\[35\]"]]
        set above [along [pin_box "rx_data$lane\[36\]"]]
        if {!($clock > $below && $clock < $above)} {
            set fault "rx_fclk$lane is not between bits 35 and 36"
        }
    }
    set names [list rx_fclk$lane rx_pause$lane]
    for {set bit 0} {$bit < 72} {incr bit} { lappend names "rx_data$lane\[$bit\]" }
    lassign [span $names] low high
    if {$fault eq "" && $low <= $lane_top} {
        set fault "lane $lane starts south of lane [expr {$lane - 1}]"
    }
    set lane_top $high
    result [expr {$fault eq ""}] pins/lane$lane [expr {$fault eq "" ? "72 data pins in order around rx_fclk$lane" : $fault}]
}

# Egress: controls, then empty count, SA and data northwards
set egress_fault ""
set last -1e9
set egress_groups {{eg_ready eg_valid eg_sop eg_eop eg_error eg_reassembled} {eg_empty 5} {eg_sa 16} {eg_data 256}}
foreach group $egress_groups {
    if {[llength $group] == 2 && [string is integer [lindex $group 1]]} {
        lassign $group bus width
        set fault [bus_order $bus $width]
        set names {}
        for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[$bit\]" }
    } else {
        set fault ""
        set names $group
    }
    lassign [span $names] low high
    if {$fault eq "" && $low <= $last} {
        set fault "[lindex $names 0] starts south of the group before it"
    }
    set last $high
    if {$egress_fault eq ""} { set egress_fault $fault }
}
result [expr {$egress_fault eq ""}] pins/egress [expr {$egress_fault eq "" ? "controls, empty, SA and data in order" : $egress_fault}]

# South: core_clk in the middle, rst_n just west of it, the register port
# further west and the test pins east
set clock_x [along [pin_box core_clk]]
set reset_x [along [pin_box rst_n]]
set south_fault ""
foreach {bus width} {reg_addr 6 reg_wdata 32 reg_rdata 32 scan_in 16 scan_out 16} {
    set fault [bus_order $bus $width]
    if {$south_fault eq ""} { set south_fault $fault }
}
set register {reg_req reg_wr reg_ack}
for {set bit 0} {$bit < 6} {incr bit} { lappend register "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend register "reg_wdata\[$bit\]" "reg_rdata\[$bit\]" }
set test {scan_clk scan_mode scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend test "scan_in\[$bit\]" "scan_out\[$bit\]" }
if {$south_fault eq "" && abs($clock_x - ($die_x0 + $die_x1) / 2) > 0.1 * $die_width} {
    set south_fault [format "core_clk at x %.1f um is not in the middle of the edge" $clock_x]
}
if {$south_fault eq "" && !($reset_x < $clock_x && [lindex [span $register] 1] < $reset_x)} {
    set south_fault "rst_n is not between the register port and core_clk"
}
if {$south_fault eq "" && [lindex [span $test] 0] <= $clock_x} {
    set south_fault "a test pin lies west of core_clk"
}
result [expr {$south_fault eq ""}] pins/south [expr {$south_fault eq "" ? "register port, rst_n, core_clk and test pins from the west" : $south_fault}]

# M7 RESERVATION
# A third of the M7 tracks, in bands from the south to the north die edge,
# evenly spread across the width.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lassign [corners $box] x0 y0 x1 y1
    if {$y0 <= $die_y0 + 0.01 && $y1 >= $die_y1 - 0.01} {
        lappend bands [list $x0 $x1]
    }
}
set bands [lsort -real -index 0 $bands]
set reserved 0.0
set gaps {}
set previous_end $die_x0
foreach band $bands {
    lassign $band x0 x1
    set reserved [expr {$reserved + $x1 - $x0}]
    lappend gaps [expr {$x0 - $previous_end}]
    set previous_end $x1
}
set share [expr {100 * $reserved / $die_width}]
result [expr {abs($share - 100.0 / 3) <= 2}] m7/share [format "%d full-height bands take %.1f%% of the width (33.3 planned)" [llength $bands] $share]
set even [expr {[llength $gaps] > 2}]
if {$even} {
    set inner [lrange $gaps 1 end]
    set even [expr {[tcl::mathfunc::max {*}$inner] - [tcl::mathfunc::min {*}$inner] < 0.1}]
}
result $even m7/spread "bands are evenly spaced across the width"

# ROUTING LAYERS
# Signals stop at M7, in the database and in every setting of the flow.
set top [$block getMaxRoutingLayer]
set settings {}
if {$top > 0} {
    lappend settings "database M$top"
}
foreach file [concat [glob -nocomplain flow/*.tcl flow/scripts/*.tcl] [glob -nocomplain flow/*.mk]] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-M(\d)} $text] {
        lappend settings "$file M$layer"
        set top [expr {max($top, $layer)}]
    }
    foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*[?:]?=\s*M(\d)} $text] {
        lappend settings "$file M$layer"
        set top [expr {max($top, $layer)}]
    }
}
if {![llength $settings]} {
    result 0 routing "neither the database nor the flow sets a top routing layer"
} else {
    result [expr {$top <= 7}] routing "top signal layer M$top ([join $settings {, }])"
}

# SCAN CHAINS
# Traced through buffers and inverters from scan_in to scan_out. A flop's
# domain is the functional clock port that its clock pin reaches.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_ports {net} {
    if {[info exists ::clock_of([$net getId])]} {
        return $::clock_of([$net getId])
    }
    set start [$net getId]
    set found {}
    set waiting [list $net]
    set seen [dict create]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pins CLK
        } elseif {[string match DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock]} {
            continue
        } else {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
            }
        }
        foreach pin $pins {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL"} { lappend waiting $input }
        }
    }
    set ::clock_of($start) [lsort -unique [lsearch -all -inline -not -regexp $found {^(scan_|rst_n|reg_)}]]
    return $::clock_of($start)
}

# The scan inputs that a chain net reaches through buffers and inverters, or
# "port" where it reaches the chain's scan output.
proc scan_loads {net chain depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return port }
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found $iterm
        } elseif {[is_buffer $inst] && $depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                set further [scan_loads [$output getNet] $chain [expr {$depth - 1}]]
                if {$further eq "port"} { return port }
                lappend found {*}$further
            }
        }
    }
    return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        set si [[$inst findITerm SI] getNet]
        if {$si ne "NULL"} { incr stitched }
    }
}
if {$stitched == 0} {
    puts "NOTE scan chains: [llength $scan_flops] scan flops, none stitched yet, so the chains are not judged"
} else {
    set on_chain 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set planned [expr {$chain < 8 ? "core_clk" : "rx_fclk[expr {($chain - 8) / 2}]"}]
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set domains {}
        set fault ""
        while {$fault eq ""} {
            if {$net eq "NULL"} {
                set fault "the chain breaks after $length flops"
                break
            }
            set next [scan_loads $net $chain 4]
            if {$next eq "port"} {
                break
            }
            if {[llength $next] == 0} {
                set fault "the chain ends after $length flops without reaching scan_out\[$chain\]"
                break
            }
            if {[llength $next] > 1} {
                set fault "the chain forks into [llength $next] scan inputs after $length flops"
                break
            }
            set inst [[lindex $next 0] getInst]
            incr length
            lappend domains {*}[clock_ports [[$inst findITerm CLK] getNet]]
            set net [[$inst findITerm QN] getNet]
            if {$length > [llength $scan_flops]} {
                set fault "the chain loops"
            }
        }
        set domains [lsort -unique $domains]
        incr on_chain $length
        if {$fault eq "" && $domains ne [list $planned]} {
            set fault "its flops are clocked from [join $domains { and }] ($planned planned)"
        }
        result [expr {$fault eq ""}] scan/chain$chain [expr {$fault eq "" ? "$length flops on $planned" : $fault}]
    }
    result [expr {$on_chain == [llength $scan_flops]}] scan/flops "$on_chain of [llength $scan_flops] scan flops lie on the 16 chains"

    # A scan output's net drives its port and nothing else.
    set shared {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} continue; set iterm }]
        if {[llength $loads]} {
            lappend shared "scan_out\[$chain\] ([llength $loads] cell inputs)"
        }
    }
    result [expr {![llength $shared]}] scan/outputs "[llength $shared] scan outputs also drive cells [lrange $shared 0 2]"
}

finish
