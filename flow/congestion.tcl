# Eldorado-BAC congestion estimate of the placed design

source flow/common.tcl
open_stage 3_3_detail_place

# Route globally on met1 to met4, with the capacity that detailed routing
# leaves on each layer
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
