# Abstract of the routed tile for the top's floorplan and routing
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
