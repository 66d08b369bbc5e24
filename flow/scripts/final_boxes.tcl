# Boxes of the final layout for its picture (make picture-final).
read_db $::env(FRE_BUILD)/7_final.odb
source [file dirname [info script]]/layout_boxes.tcl
layout_boxes $::env(FRE_BUILD)/reports/7_final_boxes.txt
