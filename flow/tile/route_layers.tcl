# nma_tile routing layers and global-route derating, for the route stages and the views

# layers
# M6 and up belong to the top, which crosses the tile there.
set_routing_layers -signal M2-M5 -clock M4-M5

# The core band's pins came in on M4 at two tracks' pitch (run 12), and at
# the usual derating of 25% the horizontal layers overflowed a few microns
# inside the east edge. M4 carries a fifth of the wiring elsewhere, so it
# keeps its full capacity, and M2 is derated by 10%. A region adjustment for
# the edge alone cannot raise capacity, and over the macros it wrapped to
# huge values. Derating M2 by 35% and M4 by 15% on run 13's floorplan moved
# an eighth of M2's wiring up and routed without overflow after 21 extra
# rounds, but with detours that read -932.9 ps of setup at SS ("Tile:
# detailed route of run 13, and run 14's global route").
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.25
