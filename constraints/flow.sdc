source [file join [file dirname [file normalize [info script]]] func.sdc]

# SHIFT ENABLE
# Free in the flow, unlike in functional mode, so that hold repair sees the shift paths through the clock gates.
unset_case_analysis [get_ports scan_en]
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
# Each of the two input delays on scan_en stands for its own domain's chains. The pairs across
# domains would be timed between 1.25 and 1.0 ns edges, a case that shift mode never has.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
# As above, from the ring's delay to the core's registers.
set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]
# scan_en settles within the shift mode's 10 ns cycle, so its setup check gets eight functional cycles rather than one. The shift mode times the same paths at 10 ns with no exception, which is what proves this one.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# Hold on scan_en stays at the launch edge.
set_multicycle_path -hold 7 -from [get_ports scan_en]
