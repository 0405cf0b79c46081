source flow/libraries.tcl
source flow/settings/place.tcl
read_db $::env(RESULTS)/7_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# A trial route of the placed design, before the clock tree, to see where the channels and the bus runs are short
# of tracks.
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS)/9_route_trial_congestion.rpt
