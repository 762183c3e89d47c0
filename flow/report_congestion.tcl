# Congestion of the placed design
source flow/kit.tcl
open_database $build_dir/place.odb

# Route globally on met1 to met4 and report overflow by layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place.congestion.rpt
