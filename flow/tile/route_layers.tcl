# nma_tile routing layers and global-route derating, for the route stages and the views

# layers
# M6 and up belong to the top, which crosses the tile there.
set_routing_layers -signal M2-M5 -clock M4-M5

# The core band's pins come in on M4, and at the usual derating of 25% the
# horizontal layers overflow a few microns inside the east edge. M4 carries
# a fifth of the wiring elsewhere, so it keeps its full capacity, and M2 is
# derated by 10%. A region adjustment for the edge alone cannot raise
# capacity, and over the macros it wraps to huge values. Heavier derating
# of M2 and M4 avoids the overflow, but its detours cost far more setup.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.25
