# Routing congestion map

# Route the database again with the flow's reserve, since the heat map
# reads the router's own grid, and write the map as a table
read_db $::env(IMAGE_ODB)
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
global_route -allow_congestion
gui::dump_heatmap Routing $::env(IMAGE_CSV)
puts "congestion_image: wrote $::env(IMAGE_CSV)"
