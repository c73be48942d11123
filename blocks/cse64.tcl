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

# Scan-enable trees
# Built by geometry in the placement stage: at most 24 SE pins within 30 um
# on a leaf buffer, and 8 buffers on a branch buffer.
set enable_tree_leaf 24
set enable_tree_span 30.0
set enable_tree_branch 8

# Clock trees
# The group muxes stand beside the clk pin. The tree builder keeps back
# about 55 ps of its skew limit for routing, so at 30 ps it had nothing left
# to balance with and left groups 90 ps wide; at 70 ps it balances the trees
# itself. Leaf buffers then join their registers' regions, leaves with
# edges over 75 ps at SS move up a size, and clock_balance.tcl evens out the
# branches with one BUFx2 (about 22 ps) a round on every branch that ends a
# unit or more early at both corners.
set clock_roots_port clk
set cts_max_skew 70
set join_regions 1
set clock_leaf_slew 75
set clock_balance_unit 22
set clock_balance_tolerance 5
set clock_balance_rounds 8

# Hold closed by rounds on the routed wires
# Worst hold to reach in every scene (ps) and the most rounds.
set hold_eco_target 4.0
set hold_eco_rounds 3
# Shift-mode port reference
# The test_clk registers, from whose mean arrival the functional ports are
# timed in the shift mode, are brought to the mean of the group clocks'
# registers, and each group mux's select net gets a repeater every 45 um
# from its scan_en port down to the mux beside the clk pin.
set clock_reference_clock test_clk
set select_repeater_spacing 45.0
