# Hangs eight delay cells in front of the clock pin of the capture flop of rx_data0[0].
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set database [ord::get_db]

# The flop is the first register past the input buffers.
set net [[$block findBTerm {rx_data0[0]}] getNet]
set flop ""
while {$flop eq ""} {
    set next ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            set flop [$load getInst]
            break
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} { set next [$output getNet] }
            }
        }
    }
    if {$flop eq "" && $next eq ""} { error "rx_data0\[0\] reaches no flop through buffers" }
    if {$flop eq ""} { set net $next }
}

foreach flavour {L R SL} {
    set delay [$database findMaster HB4xp67_ASAP7_75t_$flavour]
    if {$delay ne "NULL"} break
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
    set cell [odb::dbInst_create $block $delay late_capture_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $clock_net
    set clock_net [odb::dbNet_create $block late_capture_net_$stage]
    [$cell findITerm Y] connect $clock_net
}
$clock_pin connect $clock_net
puts "delayed the clock of [$flop getName]"
write_db $::env(CASE_OUT)
