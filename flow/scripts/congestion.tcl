set build $::env(FRE_BUILD)
set flow [file dirname [file dirname [info script]]]

# CONGESTION AT PLACEMENT
# A global route of the placed database with congestion allowed, so that the
# overflow and its places can be judged before the clock tree.
read_db $build/4_place.odb
set_thread_count $::env(FRE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/reports/4_place_congestion.rpt
