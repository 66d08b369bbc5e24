# expect: FAIL func SS: the hand-off constraints give other slacks
# A hand-off delay off by a few hundred picoseconds, as a wrong resolution would leave it
set_output_delay -clock core_clk -max 900 [get_ports eg_valid]
