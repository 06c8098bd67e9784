source flow/common/liberty.tcl
source flow/common/fast.tcl
set shift_fast_libs $fast_libs
source flow/common/session.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
