$::global_route_srams setType BLOCK
