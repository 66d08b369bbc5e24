# SCAN FLOPS
# Every plain flop becomes the SDFH of the same drive. SDFH has QN only, like
# the DFFHQN that synthesis maps to, so the function is unchanged with SE low.
# The synchronizer flops with asynchronous set or reset have no scan twin and
# stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master_name -> drive]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept other flops kept"
