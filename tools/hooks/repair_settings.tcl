# more rounds of setup repair, and speed priced above area: the partitions have room, and at the default
# settings repair took their port paths for out of reach (RSZ-9960) and stopped early on every other path
set_effort high
set_opt_config -area_per_period 10 -close_reachable 1
