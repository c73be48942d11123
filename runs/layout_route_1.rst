Layout run 2: the LANES 32 engine from netlist to GDS
======================================================

The netlist at LANES 32 (92,196 cells, 19,213 registers, 20 memories) ran
through every stage to ``build/layout/final.gds``. The outline follows from
its area: 13,321 um2 of cells, 1,401 um2 more for the scan twins, 28,090 um2
of memory and 14% growth give a core of 330.5 x 220.3 um. The west strip is
34.2 um, the east strip 40.8 um, the pin channels 17.7 um and the middle
channel 52.3 um.

.. image:: layout_route_1_placed.png

.. image:: layout_route_1_routed.png

The first picture is the placement density, the second the routed clock
wires. Most of the tree stands in the west strip, where the lanes hold a
quarter of the registers in 10% of the width.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - worst hold (ps)
     - other
   * - placement (estimated wires)
     - -253.3
     - -95.4
     - -8.6
     - overflow 0.093, legal
   * - clock trees (estimated wires)
     - -178.2
     - -199.0
     - +0.9
     - 9,288 hold buffers
   * - routing (extracted)
     - -155.0
     - -152.3
     - +2.3
     - 0 router violations, 0 antenna violations

Setup in shift has 501 ps to spare at the slow corner and 835 ps at the fast
one, and functional setup at the fast corner 69.5 ps. Hold holds in both
modes at both corners, across the group boundaries too, after 9,288 hold
buffers at the tree stage and 2,525 at routing. The routed-repair stage found
no hold miss on the extracted wires and changed nothing.

The groups hold 4,803 or 4,804 registers (spread 0.02%) with stripe
boundaries at 27.5, 148.3 and 270.9 um, and the longest of the 48 chains has
401 registers. Global routing left 957 gcell edges over the capacity after
the 25% layer adjustment, all of them with free tracks, at the mouths of the
pin channels and along the east strip's edge.

The tree of clk reaches its registers 448 to 502 ps after the port (53 ps of
skew over all four groups on estimated wires), and the builder expects
routing to add up to 28 ps.

Cause of the setup miss
-----------------------

The miss is the same as in the first run: single-cycle ripple adds and
saturation in the store banks and channels, the lanes' accumulators and the
extractor's products, each with wire across the memory field in front. The
fixes asked of the RTL in that record still stand.

A first version of the routed-repair stage also repaired setup, on wires
estimated from the placement, because the incremental route had dropped the
extraction. It resized 46,871 cells in one pass, which a routed database
should not see, so the stage now repairs hold only, on the extracted wires
read back from SPEF.

The routed figures of those first versions were read without wires, because
extraction reached the timer only through a SPEF file. They showed setup at
-91 ps and hold misses of up to 91 ps, which the extracted wires do not
have. With extraction handed to the timer at once, the figures above are
those of the extracted wires.

Not checked
-----------

The shift-clock spread per group, the static IR drop and the DRC of the GDS
were not measured in this run. An IR estimate on the placed database, with a
uniform activity of 0.2 and the bumps as sources, read an average drop of
0.4%. Its worst drop, 18% at the group muxes, came from each mux driving all
of its group's clock pins before the tree, so it says nothing about the grid.
