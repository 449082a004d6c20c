# laypnr's detailed router leaves the guides of a clock net for met3 unless
# the net has a layer range of its own, so the trunk gets one.
set_net_routing -layers met4-met5 [lmap net $trunk_nets { $net getName }]

# In the passes that route the trunk together with other nets, laypnr's
# detailed router took a met1 strap between two clock gate pins of a trunk
# net where other nets crowded them. The trunk goes first there, so that
# the others give way, and the pass runs with -no_timing, since with timing
# the router chooses the layers of first nets by slack.
set trunk_route_options [list -first_nets [lmap net $trunk_nets { $net getName }] -no_timing]

# Signal nets keep to met1 to met4 in every pass, also in those that have
# met5 in range for the trunk; new buffers' nets take the range over.
set trunk_names [dict create]
foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
set_net_routing -layers met1-met4 [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
    $net getName
}]
