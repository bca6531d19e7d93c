# the scratch session of the eco route reads the revision as DEF, since routing in a session read from
# the database crashed
read_db $::env(PART_DIR)/6_1_eco.odb
write_def $::env(PART_DIR)/6_2_route_in.def
