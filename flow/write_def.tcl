# Placed database to DEF, for the open tools and the early sign-off
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_def $::env(RESULTS_DIR)/3_place.def
