Derivative clock trees: from one tree a group to balanced branches
===================================================================

In the first pass of ``cse64`` (``cse64_layout_1.rst``, pass d) each scan
group's mux drove one tree of about 6,800 registers, 13 to 17 cells deep,
with 570 ps of insertion at SS. Its branches ended up to 89 ps apart in a
group, and the port registers, which the port budgets time from their mean
arrival, lay up to 30 ps from it at the clock-tree stage and 40.5 ps in
sign-off. Setup at ``bus_in`` and ``beam_ready``, the clk port skew, the
shift clock spread of groups 0 to 2 and part of the clock slew all came
from that.

Two causes were found on the tree itself:

1. The tree builder keeps back about 55 ps of its skew limit for what
   routing may add (its message CTS-0911 says so). At the flow's limit of
   30 ps it had nothing left, and it balanced gated against free branches
   only coarsely.
2. The legalizer keeps cells that are no member of a placement region out
   of it. The leaf buffers of the lanes' registers were thrown out of the
   lane regions and piled along the west strip's edge (x = 51 um), up to
   40 um from their registers, five within 1 um at the mouth of the first
   pin channel. These made the worst drop of the first sign-off run.

The distribution is now built in three steps, each judged at the
clock-tree stage on estimated wires before any repair:

* the tree builder with a skew limit of 70 ps;
* each leaf buffer joins the placement region of its registers and moves
  among them if it stands outside (``flow/join_regions.tcl``); buffers
  higher in the tree stay where the tree builder put them, and leaves with
  edges over 75 ps at SS move up one size;
* ``flow/clock_balance.tcl`` evens out each group's branches by delay.
  Every branch that ends a unit (22 ps) or more before the group's latest
  register, at SS and at 0.6 of a unit at FF, takes one BUFx2 at its
  input; the arrivals are read again and the next round follows, up to
  eight. The four group roots are evened out the same way on ``clk``, with
  buffers at the muxes' functional input, so that the port registers of all
  groups lie near one mean.

Tries
-----

Spread is the latest less the earliest shift-clock arrival at the flops of
each group (limit 60 ps at SS and FF), port is the furthest port register
below and above the mean arrival at SS (the flow's own aim is 30 ps;
sign-off's limit is 37 ps). "Tree" means measured right after the tree and
gate sizing, "repaired" after the stage's repairs.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - spread SS, groups 0 to 3 (ps)
     - spread FF (ps)
     - port SS (ps)
   * - pass d (repaired)
     - first pass: skew limit 30 ps
     - 56.5, 86.7, 88.7, 40.3
     - 62.0, 70.8, 71.1, 25.3
     - 22.5, 30.3
   * - c1 (repaired)
     - group muxes moved to the centre of their clock pins
     - 125.5, 73.4, 121.1, 52.5
     - 95.8, 59.3, 81.7, 32.1
     - 42.7, 45.9
   * - c1 + retune
     - c1, then the tree builder's own retuning at 35 ps
     - 101.5, 71.6, 87.3, 38.4
     - 82.1, 53.5, 61.0, 32.3
     - 32.1, 40.9
   * - q1 (tree)
     - muxes moved, skew limit 70 ps
     - 109.5, 107.1, 147.4, 64.4
     - 90.5, 85.6, 98.0, 38.2
     - 15.3, 59.9
   * - q2 (tree)
     - skew limit 70 ps
     - 62.5, 53.9, 72.9, 59.5
     - 66.7, 49.7, 60.1, 33.0
     - 27.7, 23.4
   * - q3, q5 (tree)
     - skew limit 90 and 55 ps
     - 93.4 to 119.1 at worst
     - 83.6 to 86.9 at worst
     - 39.1 to 39.2 at worst
   * - q4 (tree)
     - q2, then the tree builder's retuning at 40 ps
     - 67.2, 49.1, 59.4, 42.5
     - 62.6, 43.6, 50.6, 25.0
     - 23.9, 16.3
   * - b1 (tree)
     - q2, then branch balancing, one buffer a round
     - 32.7, 33.9, 31.8, 35.9
     - 59.3, 36.1, 31.7, 25.1
     - 10.9, 30.5
   * - b2 (tree)
     - b1 on the placement with scan-enable trees
     - 84.7, 45.2, 32.9, 44.0
     - 67.2, 51.5, 38.2, 18.7
     - 44.0, 25.6
   * - b3 (tree)
     - b2 with leaf buffers in their registers' regions
     - 29.8, 33.8, 32.7, 34.8
     - 34.3, 31.3, 41.1, 28.7
     - 15.8, 20.3
   * - b3 (repaired)
     - b3 after the stage's repairs
     - 79.3, 34.6, 34.0, 34.9
     - 55.0, 31.1, 41.2, 28.7
     - 20.2, 34.8
   * - r1 (tree)
     - b3 with the group muxes beside the clk pin
     - 34.9, 36.5, 47.1, 28.6
     - 33.7, 36.0, 43.6, 26.8
     - 17.8, 20.1

Moving the group muxes to the centre of their registers made every tree
worse and was dropped. The skew limit alone moves the result by tens of
picoseconds either way from one setting to the next, so it is no fix by
itself. Two forms of the balancing were dropped before b1: one that gave
every branch all the buffers it lacked at once ran away (432 ps in group
0), because a buffer that the legalizer moves off its load adds far more
than its unit; one with a fixed target and many buffers a round grew the
latest register by 150 ps. One buffer a round, measured between rounds,
converges in six to eight rounds. Putting every tree buffer into its loads'
region, not only the leaves, made group 0 258 ps wide after the repairs and
was dropped; leaves alone (b3) is the layout's setting.

b3 takes 1,934 BUFx2 delay buffers and moves the mean port-register
arrival from 542 to 604 ps at SS.

The repairs of the clock-tree stage undid part of b3 in group 0, whose
lanes are the densest part of the core: legalizing the hold buffers there
moved its leaves, and the group came out 79 ps wide. Keeping two free
sites beside the large clock buffers changed nothing (79.3 ps without, 77.5
with). The balancing therefore runs a second time after the repairs.

Routed, b3 (run 2 of the derivative's layout, with the scan-enable trees
and the hold rounds) ended at -55.5 ps of setup at SS (TNS -14.9 ns) and
+1.4 ps of hold at FF, with 0 router violations. Its setup misses are the
port paths into bus stage 1 and from ``path_ready``: the input budgets
count from the mean port-register arrival, late-derated, against the
capture register's early-derated arrival, so every 100 ps of latency costs
about 10 ps at SS and as much of hold at FF, which hold buffers on the
inputs then take from setup. b3 had raised the mean arrival by 62 ps.

The group muxes therefore move beside the clk pin on the south edge (r1):
clk no longer crosses the core before the trees begin, and the mean
port-register arrival falls to 522 ps at SS, 83 ps below b3 and 20 ps
below the first pass, with every group within 47.1 ps.
