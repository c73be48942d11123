Derivative sizing: first synthesis of cse64
==========================================

``make synth BLOCK=cse64 THREADS=8`` synthesized ``cse64_top`` (``cse_top``
at LANES 64 with 72 scan chains) with the settings of release 1.1: slow
corner, RVT, LVT and SLVT offered, registers kept, period aimed at 740.7 ps.
The released block was synthesized beside it with the per-block build, and
its netlist came out byte-identical to the one of commit 0b6ed6f (sha256
``4b1edd63...``, 77,231 cells in synthesis's own count).

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - registers
     - standard-cell area (um2)
     - RVT / LVT / SLVT
     - worst slack before layout (ps)
   * - ``cse`` (LANES 16)
     - 77,231
     - 19,854
     - 39,485
     - 77.8 / 19.0 / 3.3%
     - -169.6
   * - ``cse64`` (LANES 64)
     - 102,680
     - 27,197
     - 43,739
     - 76.2 / 20.1 / 3.8%
     - -168.7

The derivative comes out 7% under the plan's estimate of about 110,000
cells, which was the ungated sizing run of release 1.0 (109,811). The clock
gates of release 1.1 replaced the hold muxes of the lane and store banks, as
they did in ``cse`` (84,227 to 77,231). The count stays near the 110,000
that sign-off fits in one level on this machine, and far below the lock's
ceiling of 220,000.

Both worst slacks come from ideal clocks and fan-out wires before any
repair. At placement (stage ``place``, wires estimated, scan flops, clock
gates, derates and uncertainty in) the derivative met the clock: +25.0 ps on
``clk`` in the first pass and +9.9 ps once the ingest band and the ring
region of the final floorplan were in (``runs/cse64_layout_1.rst``), well
within the 5% of the period (37 ps) asked for before routing.

Unit areas
----------

The floorplan stage reports each unit's standard-cell area before scan
swapping. The strip and channel sizes in ``doc/specification.rst``
("Derivative at 64 lanes") follow from these.

.. list-table::
   :header-rows: 1

   * - unit
     - area (um2)
   * - store channels and banks
     - 5,550
   * - extractor
     - 4,216
   * - lane group 0 (lanes 0 to 15)
     - 1,538
   * - lane group 1
     - 1,533
   * - lane group 2
     - 1,536
   * - lane group 3
     - 1,518
   * - response table access
     - 393
   * - lane array outside the lanes (dump, window)
     - 309
   * - registers
     - 308
   * - ingest with the sweep controller
     - 279
   * - ring node and bridge
     - 230
   * - through-bus stages 1, 2, 3
     - 190, 212, 212
   * - broadcast with its four replicas
     - 143
