# The flow's repair session, with the router stopped after a set number of iterations: the
# last violations against held shapes took it 64 iterations of about 20 s each (ECO run 1),
# and the rule check's next pass frees the wires around whatever is left.
rename detailed_route flow_detailed_route
proc detailed_route {args} {
  flow_detailed_route -droute_end_iter $::env(ECO_END_ITER) {*}$args
}
source [file join [file dirname [info script]] drc_repair.tcl]
