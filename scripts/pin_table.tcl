proc fail {text} {
    puts stderr "pin_table: $text"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: tclsh scripts/pin_table.tcl doc/interface.rst"
}
set source [lindex $argv 0]
if {[catch {open $source} channel]} {
    fail $channel
}
set lines [split [read $channel] \n]
close $channel

# SECTION
# The section runs from its title to the next title of the same level.
set first -1
set last [llength $lines]
for {set index 0} {$index + 1 < [llength $lines]} {incr index} {
    set title [lindex $lines $index]
    set rule [lindex $lines [expr {$index + 1}]]
    if {![regexp {^-{3,}$} $rule] || [string trim $title] eq ""} continue
    if {$first < 0 && $title eq "Pin order"} {
        set first [expr {$index + 2}]
    } elseif {$first >= 0} {
        set last $index
        break
    }
}
if {$first < 0} {
    fail "$source has no section \"Pin order\""
}

# TABLES
# Rows of each list-table, one list of cells per row, keyed by edge.
set tables [dict create]
set edge ""
for {set index $first} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    set number [expr {$index + 1}]
    if {[regexp {^\.\. list-table:: *(\w+) edge$} $line -> name]} {
        if {$edge ne ""} {
            dict set tables $edge $rows
        }
        set edge [string tolower $name]
        if {$edge ni {west east south north}} {
            fail "line $number: no such edge: $name"
        }
        if {[dict exists $tables $edge]} {
            fail "line $number: a second table for the $edge edge"
        }
        dict set tables $edge {}
        set rows {}
        continue
    }
    if {[string match ".. *" $line]} {
        fail "line $number: unexpected directive in the pin order: $line"
    }
    if {$edge eq ""} continue
    if {$line ne "" && ![string match " *" $line]} {
        dict set tables $edge $rows
        set edge ""
        continue
    }
    if {[regexp {^\s+:(header-rows|widths):} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {[regexp {^     - (.*)$} $line -> cell]} {
        if {![llength $rows]} {
            fail "line $number: a cell before the first row"
        }
        set row [lindex $rows end]
        lset rows end [linsert $row end [string trim $cell]]
    } elseif {[regexp {^       (\S.*)$} $line -> more]} {
        set row [lindex $rows end]
        lset rows end end "[lindex $row end] $more"
    } else {
        fail "line $number: unparsed line in the $edge table: $line"
    }
}
if {$edge ne ""} {
    dict set tables $edge $rows
}
foreach edge {west east south} {
    if {![dict exists $tables $edge]} {
        fail "the pin order has no table for the $edge edge"
    }
}

# PINS
# A range names its bits in the order in which they are placed. A cell that
# ends in "bit by bit" interleaves its ranges.
proc expand {text} {
    if {![regexp {^([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?$} $text -> name from to]} {
        fail "not a pin or range: $text"
    }
    if {$from eq ""} {
        return [list $name]
    }
    if {$to eq ""} {
        return [list "$name\[$from\]"]
    }
    set step [expr {$to >= $from ? 1 : -1}]
    set pins {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc pins_of {cell} {
    set ranges {}
    foreach {match text} [regexp -all -inline {``([^`]+)``} $cell] {
        lappend ranges [expand $text]
    }
    set rest [regsub -all {``[^`]+``} $cell ""]
    set interleaved [regsub {,?\s*bit by bit\s*$} $rest "" rest]
    if {[string trim [regsub -all {,|\mand\M} $rest ""]] ne "" || ![llength $ranges]} {
        fail "unparsed pin cell: $cell"
    }
    if {!$interleaved} {
        return [concat {*}$ranges]
    }
    set pins {}
    set width [llength [lindex $ranges 0]]
    foreach range $ranges {
        if {[llength $range] != $width} {
            fail "ranges of different widths taken bit by bit: $cell"
        }
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        foreach range $ranges {
            lappend pins [lindex $range $bit]
        }
    }
    return $pins
}

# ORDER
# One line for each pin: edge, place along the edge from 1, name, layer and
# position in um from the die's south-west corner.
set seen [dict create]
set output {}
foreach edge {west east south north} {
    if {![dict exists $tables $edge]} continue
    set rows [dict get $tables $edge]
    if {$edge eq "north" && [llength $rows] > 1} {
        fail "the north edge holds no pins"
    }
    set header [lindex $rows 0]
    if {[string tolower $header] ne {pins layer {pitch (um)} {first pin (um)}}} {
        fail "the $edge table must have the columns: pins, layer, pitch (um), first pin (um)"
    }
    set place 0
    set previous -1e9
    foreach row [lrange $rows 1 end] {
        if {[llength $row] != 4} {
            fail "a row of the $edge table has [llength $row] cells: $row"
        }
        lassign $row cell layer pitch start
        if {![regexp {^M\d+$} $layer]} {
            fail "not a layer in the $edge table: $layer"
        }
        if {![string is double -strict $pitch] || $pitch <= 0 || ![string is double -strict $start]} {
            fail "pitch or position is not a number in the $edge table: $row"
        }
        set position $start
        foreach pin [pins_of $cell] {
            if {[dict exists $seen $pin]} {
                fail "$pin is listed twice"
            }
            dict set seen $pin 1
            if {$position <= $previous} {
                fail [format "%s at %.3f um is not beyond the pin before it (%.3f um)" $pin $position $previous]
            }
            lappend output [format "%s %d %s %s %.3f" $edge [incr place] $pin $layer $position]
            set previous $position
            set position [expr {$position + $pitch}]
        }
    }
}
puts [join $output \n]
