source [file join [file dirname [info script]] corners.tcl]

# TRUNK GUIDES OF AN ECO ROUND
# The alternative router needs the detailed router's access points for new cells (run 4,
# GRT-0076 without them), and a session that has made them keeps the detailed router's whole
# design in memory, so that a later detailed_route there routes every net again. The round
# therefore writes its database, and this session makes the access points and the guides.
read_db $::env(GUIDE_DB)
read_constraints
set_routing_layers -signal M2-M7 -clock [join $grade_trunk_layers -]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -use_cugr
write_guides $::env(GUIDE_OUT)
