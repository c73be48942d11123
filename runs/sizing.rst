Sizing run: LANES from the first full synthesis
===============================================

The lane count is the one sizing parameter. The whole engine was synthesized
at the slow corner with RVT and LVT cells, registers kept, at three lane
counts, from the RTL of the first complete version.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - standard-cell area (um2)
     - worst slack before layout (ps)
   * - 64
     - 113,673
     - 24,059
     - 44,221
     - -487
   * - 48
     - 96,201
     - 20,374
     - 41,391
     - -427
   * - 32
     - 88,088
     - 18,350
     - 40,095
     - -520

Those rows were made before synthesis aimed its period at the clock. With
the final synthesis settings (a free period aimed at 740.7 ps, SLVT only
where LVT misses) the engine gave the counts below.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
   * - 16
     - 85,218
   * - 32
     - 92,196
   * - 64
     - 109,811

LANES 16 now comes nearest the planned 85,000 cells, so the top's default
moved from 32 to 16 before the outline was frozen. All ten testbench runs
pass at 16 (26 s in total in Verilator).

The LANES 64 row of the first table comes from an earlier state of the store, before its two
banks of a channel shared one arithmetic path, so it overstates the lanes'
share. The two later rows give about 510 cells a lane and about 71,800 cells
for the rest of the engine. LANES 32 comes nearest the planned 85,000 cells
(88,088), against about 80,000 at LANES 16, so the top's default was first set to 32. A
sweep then needs 16 windows a beam at a span of 512 bins, which affects the
capture time and not the iteration budget.

At 18,350 registers, 48 chains of about 380 flops (12 a group) stay under
the 400-flop plan and the 450-flop limit.

The worst slack is the cancel unit's delta product (a ripple adder chain),
which the extractor's timing work is taking out.
