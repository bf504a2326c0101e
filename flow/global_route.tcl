# Global route capacity by layer

# Crowding Metal2 slows detailed routing most, so it gets the deepest cut. The placer never sees
# these, since they are set only here.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
