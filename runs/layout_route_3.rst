Layout run 3: LANES 16, outline frozen
======================================

The run was made from commit eeb26e1, a clean checkout, with 12 threads,
through every stage to the GDS in about 25 minutes. Its core of 330.48 x
220.32 um (die 334.80 x 224.64 um) is the one that 62% utilization gave
from this netlist, and it is the outline frozen at RTL freeze.

.. image:: layout_route_3_routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (LANES 32)
     - run 3 (LANES 16)
   * - cells after synthesis
     - 93,266
     - 84,227
   * - SLVT after synthesis
     - 3.7%
     - see the sign-off record
   * - placed WNS (ps)
     - -707.2
     - -8.0
   * - after the tree, func at SS (ps)
     - +3.9
     - -3.7
   * - routed WNS, func at SS (ps)
     - +10.4
     - +10.8
   * - routed hold, worst scene (ps)
     - +1.2
     - +6.2
   * - router markers
     - 0
     - 0
   * - longest chain
     - 464
     - 414
   * - group registers
     - 5,571 each
     - 4,959 each

Timing on extracted wires, from the flow's own final report::

  func_slow    setup WNS     10.8 TNS        0.0   hold WNS     19.9 TNS        0.0
  func_fast    setup WNS    130.8 TNS        0.0   hold WNS      6.2 TNS        0.0
  shift_slow   setup WNS    389.2 TNS        0.0   hold WNS     19.9 TNS        0.0
  shift_fast   setup WNS    799.5 TNS        0.0   hold WNS      6.2 TNS        0.0

Global routing left no overflow: 1,042 gcell edges exceed the 25%-reduced
capacity by 1,068 tracks in all, and every one still has free tracks. The
placed picture shows the lanes and ingest in the west strip and the
extractor in the east strip, with the two SRAM rows and their pin channels
between.

.. image:: layout_route_3_placed.png
   :width: 480

The whole sign-off run on this layout is recorded in signoff_1.rst.
