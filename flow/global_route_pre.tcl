# M6 and M7 carry the grid's widest straps, which the router takes out at their real width before the
# platform's 25% reserve. They keep 20%, so that their usable share is about that of M2 to M5 (run 027).
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
