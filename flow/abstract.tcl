# LEF abstract of the routed block, before the keep-out is opened in its obstructions

read_db $::env(RESULTS_DIR)/8_route.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
