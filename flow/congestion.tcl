# global route of the placement, for its overflow only; the database is saved before
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt
