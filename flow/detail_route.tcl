# The database is saved even where routing left faults, so that the rest of
# the flow runs and the sign-off routing check counts them.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
