source flow/liberty.tcl
read_db build/place/gunnel_rc.odb
source $platform/setRC.tcl

# a trial global route of the placed design, which is not kept; the adjustments are those that
# kept detailed routing short on this kit
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file build/place/congestion.rpt
