source [file dirname [info script]]/route_setup.tcl
read_scenes eco_global_route

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set summary [open $reports/eco_route.txt w]
puts $summary [format "wire_length_um %.0f" [wire_length]]
puts $summary "violations [detailed_route_num_drvs]"
close $summary

write_stage 13_detail_route
