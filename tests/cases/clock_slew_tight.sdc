source $::env(CASE_SDC)

# No buffered clock edge in ASAP7 is this sharp, so every pin of every tree is over the limit
set_max_transition 5 -clock_path [all_clocks]
