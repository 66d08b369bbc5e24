# expect: pins/lane1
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

set first [shape_of {rx_data1[20]}]
set second [shape_of {rx_data1[21]}]
move_pin {rx_data1[20]} $second
move_pin {rx_data1[21]} $first
