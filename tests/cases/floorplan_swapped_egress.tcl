# expect: pin_order/east
proc move_pin {name box} {
    set bterm [$::block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign $box layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
}

proc shape_of {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Both pins stay within the control group, so only the table's order catches them.
set first [shape_of eg_sop]
set second [shape_of eg_eop]
move_pin eg_sop $second
move_pin eg_eop $first
