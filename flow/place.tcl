set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/4_1_gplace.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
source $flow/scripts/layout_boxes.tcl
read_sdc $::env(FRE_SDC)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Margins leave room for the growth in wire load after routing. The scan
# enable is constant in both modes' constraints, which would leave its 19,000
# loads unbuffered, so it is freed while the nets are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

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
