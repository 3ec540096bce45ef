source [file join [file dirname [info script]] load.tcl]

# Global routing on the placed database only measures congestion, and its
# result is not saved.
load_stage
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(signal_layers) -] 0.25
global_route -allow_congestion -verbose
puts "global route done"
