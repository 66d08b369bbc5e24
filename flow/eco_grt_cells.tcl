set build $::env(FRE_BUILD)

# ECO, FIRST SESSION
# Lists the cells of the functional global route's database, so that
# flow/eco.tcl can tell the hold buffers that the shift repair added after it.
read_db $build/6_1_grt_func.odb
set file [open $build/6_1_grt_func_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
puts "eco_grt_cells: [llength [[ord::get_db_block] getInsts]] cells listed"
