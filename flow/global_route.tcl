# BEFORE GLOBAL ROUTING
# Both modes are timed in the repair after global routing, as after the tree.
source flow/modes.tcl

# Routing capacity. The platform keeps a quarter of every layer's tracks free for the detailed
# router. M2 and M3 hold the cells' pin access and keep that reserve. From M4 up the layers hold
# no cell pins, and their straps and via stacks already count as blockages, so a tenth is kept
# free there. Set here, after placement, so that the placer's estimate of crowding stays as it was.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# The repair after global routing keeps the buffers in place. Removing them, its setup pass took out
# 1,277 and put 1,957 back, all to be routed again incrementally beside the hold buffers, and that
# left more gcell edges over capacity than keeping them does.
set ::env(SKIP_BUFFER_REMOVAL) 1
