# Global route of the placed top, to judge a floorplan or placement change before the clock tree
# Two congestion iterations, with the flow's layer adjustment, on the placed database as it is.
read_db $::env(PLACED_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
set_thread_count $::env(THREADS)
global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion_placed.rpt
