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

# Scan-enable trees built in the placement stage: SE pins a leaf buffer and its
# largest span in um, buffers
# a branch buffer
set enable_tree_leaf 24
set enable_tree_span 30.0
set enable_tree_branch 8

# Hold closed by rounds on the routed wires: worst hold to reach in every
# scene, in ps, and the most rounds
set hold_eco_target 4.0
set hold_eco_rounds 3

# Clock trees
# The tree builder keeps back about 55 ps of its skew limit for routing;
# with the limit at 30 ps it had nothing left to balance with and left
# groups 90 ps wide. At 70 ps it balances the trees itself, and the pass of
# clock_balance.tcl then evens out the branches: one BUFx2 of about 22 ps a
# round on every branch that ends a unit or more early at both corners.
set cts_max_skew 70
set clock_leaf_slew 75
set clock_balance_unit 22
set clock_balance_tolerance 5
set clock_balance_rounds 8
# Sites kept free beside each large clock buffer
set clock_buffer_padding 2
# New buffers join the placement regions of their loads
set join_regions 1
