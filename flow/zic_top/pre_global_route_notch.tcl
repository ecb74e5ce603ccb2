# Before global routing of the top: the top's hook, then the notch's
# global routing rule (flow/zic_top/fastroute_notch.tcl)
set zic_top_dir [file dirname [file normalize [info script]]]
source $zic_top_dir/pre_global_route.tcl
source $zic_top_dir/fastroute_notch.tcl
