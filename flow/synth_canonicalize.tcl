# The design is flattened before the canonical netlist drops its aliases, as
# the RTL is read for comparison. Dropped module by module, an alias can take
# the register's name (even for even_q in the core), and such registers then
# have no partner of the same name in the RTL.
flatten -noscopeinfo

# SMALL ARRAYS
# The unpacked arrays of the core (end_stamp_q, queue_first_q and the like) are
# mapped to flops word by word here. Left to synth, two words written together
# are widened into one, and the upper word takes the name of the lower
# (end_stamp_q[0][31] for end_stamp_q[1][15]).
yosys proc
memory_collect
memory_map

# POWER-UP VALUE
# Every flop gets a power-up value of 0 for synthesis. With none, Yosys ties a
# flop without reset that only ever loads 1 (seen_beat_q in the writer) to a
# constant, and the logic behind it no longer matches the RTL from an arbitrary
# start state. The value is an attribute of the synthesized netlist only, and
# the floorplan drops it.
setundef -zero -init t:$*dff*
