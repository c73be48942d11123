Derivative layout: first full pass of cse64
==========================================

The derivative was taken from its first synthesis (102,680 cells) to a
routed GDS in five tries of the floorplan, each judged at placement and at
the clock-tree stage before any was routed to the end. All ran with
``THREADS=8`` on the outline that 62% utilization gives (core 346.896 x
231.120 um). The last one, pass d, is the layout of sign-off run
``cse64_signoff_1``.

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - placed slack (ps)
     - tree: setup (ps), worst spread SS (ps), port skew (ps)
     - routed
   * - a
     - the first floorplan: lane groups 1 and 0 in the channel, ring logic
       just east of them
     - +25.0
     - -0.4, 87.4, 53.7; shift setup -2,513
     - -14.1 ps setup, +7.4 ps hold (FF), 0 DRC
   * - b
     - ring logic east of the middle bus stage; a load that drives a
       memory's access enable takes the memory's scan group
     - +0.4
     - -8.0, 105.8, 24.5; shift setup +202
     - stopped
   * - c
     - ingest held in a band at mid-height
     - +9.9
     - -54.8, 102.3, 45.3
     - stopped
   * - d2
     - as d, with tree clusters of 12 flops within 25 um
     - -14.1
     - -74.5, 86.8, 43.2
     - stopped
   * - d
     - sweep controller free in the west strip, out of the band
     - -14.1
     - -53.5, 88.7, 30.3
     - -19.3 ps setup (TNS -0.09 ns), +9.3 ps hold (FF), 0 DRC

Pass a timed the shift mode 2.5 ns short: a scan-enable inverter copy for
stripe 1 fed an AND gate that enables bank 2's memory, which stands in
stripe 2. Its enable then launched on phase 1 and was captured on phase 2.
The scan stage now gives such a load the group of the memory it drives, and
shift setup came back to +411 ps at the tree in pass d.

The ingest band of pass c pulled the sweep controller to mid-height, 115 um
from the beam port on the south edge. Pass d left the controller free in
the strip, but the ``beam_ready`` paths still missed by about 53 ps at the
tree. They miss on the clock, not the wire: the port budget counts from the
mean clock arrival at the port registers (569.9 ps at SS), and the sweep
controller's registers are clocked 64 ps earlier (505.5 ps).

.. code-block:: text

   beam_ready -> u_core.u_ingest.u_sweep_ctrl.settle_count[13] (pass d, tree stage)
    569.9  569.9   clock network delay (propagated)
    370.0  939.9 v input external delay
           1243.3   data arrival time
    505.5 1246.2   clock network delay (propagated)
           1189.8   data required time
           -53.5   slack (VIOLATED)

The clock trees are the derivative's weak point. At LANES 64 a group holds
6,800 flops against 4,963, the insertion delay at SS grew from about 480 ps
to 505 to 570 ps, and in groups 1 and 2 the latest flops (the free lane
accumulators in the channel and the ring registers) trail the earliest by
87 to 89 ps, over the 60 ps limit. Smaller sink clusters (d2) made setup
and port skew worse and were dropped. These are misses of the first pass,
listed in ``signoff/pending``, and the subject of closure.

Figures of pass d
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 351.216 x 235.440 um (82,690 um2), 346.896 x 231.120 um
   * - utilization (cells and macros over core)
     - 62.0%
   * - SLVT share of instances
     - 7.6%
   * - scan flops, groups, longest chain
     - 27,195, 4 x 6,798 to 6,799 (0.01%), 378
   * - clock gates split at stripe boundaries
     - 43 copies
   * - hold endpoints mended by one buffer in the routed repair
     - 1,088
   * - routed timing (flow's own extraction) at SS, func
     - setup -19.3 ps (TNS -0.09 ns), hold +20.9 ps
   * - routed timing at FF, func and shift
     - hold +10.1 ps and +9.3 ps
   * - router violations
     - 0

The unit picture (``cse64_layout_units.png``, drawn by ``make
layout-unit-picture BLOCK=cse64``) shows lane groups 3 and 2 in the west
strip above and below the ingest band, groups 1 and 0 in the west of the
middle channel, store logic in the pin channels, the ring node and
registers east of the middle bus stage, and the extractor in the east. The
floorplan check (``make checks-final BLOCK=cse64``) finds the lane groups
in dump-chain order, the ingest centred at 116.7 um of 235.4 um height and
the ring logic east of the lanes.

.. image:: cse64_layout_units.png
   :width: 600

The released block was rebuilt by the same scripts beside this work. Its
stage databases through placement, its final DEF and its routed netlist are
byte-identical to those of release 1.1, and its GDS equal by a layout
comparison in KLayout (only the GDS time stamps differ).
