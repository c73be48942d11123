# Layout settings of cse

# Engine at the top, no wrapper
set core_prefix ""

# Core outline, frozen at RTL freeze
set core_frozen {330.480 220.320}

# Lanes all in the west strip
set channel_lane_groups {}

# Clock tree sink clusters: flops a cluster, diameter in um
set cts_cluster_size 20
set cts_cluster_diameter 40
