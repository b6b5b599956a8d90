# Bus routing layer

# Give the router the layer of each pass-through bus net
set_net_routing -layers $bus_layer [lmap name [dict keys $bus_nets] {get_nets $name}]
puts "bus layer: [dict size $bus_nets] nets kept to $bus_layer"
