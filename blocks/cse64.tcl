# Layout settings of cse64

# Engine inside the wrapper
set core_prefix "u_core."

# Core outline, frozen after the first full pass
set core_frozen {346.896 231.120}

# Lane groups in the middle channel
# Groups 3 and 2 stand in the west strip and groups 1 and 0 continue east
# into the channel, in dump-chain order, so the dump bus leaves group 0
# already in the channel.
set channel_lane_groups {1 0}

# Clock tree sink clusters: flops a cluster, diameter in um
set cts_cluster_size 20
set cts_cluster_diameter 40
