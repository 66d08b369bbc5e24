# Moves every other logic cell to its SLVT twin, which puts the share near half.
read_db $::env(CASE_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set database [ord::get_db]
set count 0
foreach instance [[ord::get_db_block] getInsts] {
    set name [[$instance getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
    if {[incr count] % 2} continue
    set twin [$database findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $instance swapMaster $twin }
}
write_db $::env(CASE_OUT)
