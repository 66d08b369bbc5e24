# expect: macro/u_chunk0/orientation
foreach inst [$block getInsts] {
    if {[string match *u_chunk0 [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
