# laypnr's detailed router leaves the guides of a clock net for met3 unless
# the net has a layer range of its own, so the trunk gets one.
set_net_routing -layers met4-met5 [lmap net $trunk_nets { $net getName }]
