# expect: macros/gap/u_chunk2/u_free
foreach inst [$block getInsts] {
    if {[string match *u_chunk2 [$inst getName]]} { set chunk $inst }
    if {[string match *u_free [$inst getName]] && [[$inst getMaster] isBlock]} { set regfile $inst }
}

# u_free is moved east until it touches u_chunk2.
set width [[$regfile getBBox] getDX]
$regfile setPlacementStatus PLACED
$regfile setLocation [expr {[[$chunk getBBox] xMin] - $width}] [[$regfile getBBox] yMin]
$regfile setPlacementStatus FIRM
