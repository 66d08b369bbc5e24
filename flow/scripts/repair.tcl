# NET REPAIR WITH THE SCAN PORTS FREE
# The functional constraints hold scan_mode, scan_en and the scan inputs
# constant, and repair_design passes over constant nets. Left so in run 13,
# the scan_mode net to the clock and reset muxes and the scan input wires
# kept slews up to 0.87 ns, and the first flop of a chain saw an unbuffered
# port wire. The ports are freed while the nets are repaired and held again
# as the functional constraints hold them.
proc fre_repair_design {args} {
    set ports [get_ports {scan_mode scan_en scan_in*}]
    unset_case_analysis $ports
    repair_design {*}$args
    set_case_analysis 0 $ports
}
