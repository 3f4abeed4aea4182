# global-route capacity by layer
# M2 carries the cells' pin access, and with the platform's 0.25 on every layer the router's first
# iteration left most of its markers there (end-of-line keep-out and shorts between access wires).
# Taking 60% of M2 from global routing moves its through wires up; in a window of the middle band
# the first iteration's markers fell by 27%, and by 31% at 0.8 with more markers on M4 to M7.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.6
