set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/4_1_gplace.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/repair.tcl
source $flow/scripts/timing_report.tcl
source $flow/scripts/layout_boxes.tcl
read_sdc $::env(FRE_SDC)

# TIE CELLS AND PORT BUFFERS
# Synthesis leaves one tie cell of each kind for the whole die. Each load gets
# its own, next to it. Every switching port gets a buffer of one size, so that
# the lane data pins see matched loads; buffer_ports passes over inputs under
# case analysis, so the scan and mode inputs are freed while it runs.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Margins leave room for the growth in wire load after routing. The scan
# enable is constant in both modes' constraints, which would leave its 19,000
# loads unbuffered, so the scan ports are freed while the nets are repaired
# (fre_repair_design in flow/scripts/settings.tcl).
fre_repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 80

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
stage_report 4_place
layout_boxes $build/reports/4_place_boxes.txt
write_db $build/4_place.odb
