# CELLS
# RVT is read only for the port driver that the constraints name.
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
