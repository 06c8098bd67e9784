source flow/common/liberty.tcl
source flow/top/lane_views.tcl
source flow/top/fast_views.tcl
source flow/common/session.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
