Sign-off run 1 of cse64: the first full pass
=============================================

``make signoff BLOCK=cse64 SIGNOFF_FLAGS=--record THREADS=8`` judged the
layout of pass d (``runs/cse64_layout_1.rst``) from commit 32b6bad, with
``-j 4`` because a whole run at this size takes most of the memory. The
machine was shared with other runs throughout, so the times below are long.
The functional mode took power and IR from the peak run (``+test=func_peak``,
69,471.6 to 177,997.0 ns); the shift mode ran as a second, partial run on
the same layout (``--only power,ir`` at the shift window, 2,220.4 to
6,221.2 ns).

The run took 3 h 32 min and ended ``SIGNOFF FAIL cse64 (not signed off):
23 passed; failed: mutants, ir, slack, clocks, electrical``. It recorded 22
figures in ``runs/signoff.csv`` (power 126.27 mW, setup -23.7 ps, hold
+7.1 ps, cell area 21,288 um2, die 82,690 um2). Slack, clocks, electrical
and ir are first-pass misses, listed in ``signoff/pending`` with their
figures. The mutant check failed at 83.3% (all, 25 of 30) and passed its
control draw: it compiled the bench of commit 32b6bad, before the bench
gained the checks that catch the derivative's survivors 11, 13, 14, 21, 27
and 95. On the final bench, CI's function check passes it at 100% (all)
and 95% (control, survivor 99), so it has no pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - fail
     - setup/func/SS -23.7 ps, ``bus_in[122]`` into bus stage 1; 69 of 57,322 endpoints, TNS -0.35 ns. Hold met in both modes at every corner.
   * - clocks
     - fail
     - clk port skew 40.5 ps at SS (limit 37.0), 44.3 ps at TT, 47.0 ps at FF, at lane 58's dump register (2 to 3 of 1,421 port registers); clock slew 67.5 ps at TT (limit 60) at 36 clock pins of bus stage 1
   * - electrical
     - fail
     - 139 pins over 320 ps of slew at SS (worst 384.6 ps), 63 at TT and FF, every one an SE pin of scan group 0 in the lanes of the west strip
   * - ir (functional peak)
     - fail
     - VDD 2.84%, VSS 3.11% (limit 2.4%), 19.8 and 21.8 mV at a clock leaf buffer at (51.1, 84.5) um, the south-west corner of the channel's lane region
   * - ir (shift peak)
     - pass
     - VDD 0.71%, VSS 0.76% (4.96 and 5.32 mV)
   * - power
     - pass
     - functional peak 126.3 mW, 63.6 mW outside the memories; shift peak 86.2 mW (est.)
   * - equiv, rtl, structure, crossings, lvs, grid, placement, macros, size, coverage, bench, sdc, constrained, exceptions, corners, parasitics, design, lock
     - pass
     -
   * - mutants
     - fail on the bench of 32b6bad
     - all 83.3% (at least 85), control passed; survivors 11, 13, 14, 21, 27 (all) and 95, 99 (control)
   * - gatesim
     - pass
     - 24 of 24, synthesized and final netlists
   * - drc
     - pass
     - 173 windows
   * - routing, goals
     - pass
     - sweep capture 15,413 ns (goal 18,000), iteration 448 cycles (goal 800)

The setup miss, the port skew and most of the clock figures have one cause,
the clock trees of groups of 6,800 flops (``runs/cse64_layout_1.rst``): the
port budgets count from the mean arrival at the port registers, and the
stage-1 registers along the west edge and the lane dump registers stand at
the two ends of the spread. The SE-pin slew comes from the scan-enable tree
of group 0, whose stripe is only 51 um wide and 231 um tall over the lanes:
the routed repair frees the enable trees once, and that did not reach these
pins. The functional drop sits where the lane region in the channel meets
the memory rows, where the grid has only its macro straps above the
memories. None of these needs a larger outline, so the outline was frozen.

The drop maps (``cse64_signoff_1_drop_func.png`` and ``_shift.png``, drawn
by ``scripts/drop_map.py``) show both rails on one scale in mV. At the
functional peak the worst spots stand at the mouths of the first two pin
channels, where they open into the middle channel beside the lanes.

.. image:: cse64_signoff_1_drop_func.png
   :width: 600

Power by unit
-------------

``scripts/power_units.py`` split the functional peak's instance power.

.. list-table::
   :header-rows: 1

   * - unit
     - mW at the peak, ``cse64``
     - mW at the peak, ``cse`` (``runs/signoff_5.rst``)
   * - lanes
     - 16.68
     - 4.20
   * - clock tree
     - 14.71
     - 9.85
   * - repair and hold buffers
     - 11.00
     - 4.77
   * - through-bus stages 1, 2, 3
     - 5.49, 5.42, 2.77
     - 5.56, 5.19, 2.58
   * - broadcast
     - 1.95
     - 0.74
   * - ingest
     - 1.56
     - 1.42
   * - store channels and banks
     - 2.97
     - 2.70
   * - outside the memories, in all
     - 63.59
     - 38.03

The lanes, broadcast and ingest draw 20.2 mW against 6.4 mW in ``cse``, as
planned (about 21 against 6.3). Power outside the memories is 63.6 mW
against the plan's rough 53 mW, because the clock tree and the repair
buffers grew by 11 mW with the deeper trees and the 1,088 hold buffers.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim-chains BLOCK=cse64``
     - seeds 1 and 2 pass on 72 chains (27,195 flops, 213 gates in front of scan flops, capture checked through them)
   * - ``make sim-chains-negative BLOCK=cse64``
     - all four fail as they must: chain 70 one longer (group 3), enables raised with the test clock high, the phase-0 gate enable tied low (chains 0 to 17), and the test enable of the largest gate of group 3 tied low (the cancel datapath gate, 1,169 flops, chains 56 and 60 to 70)
   * - ``make sim-xcheck BLOCK=cse64``
     - passes: no control output or ``scan_out`` bit unknown after reset
   * - ``make spread-final BLOCK=cse64``
     - fails: spread 74.0, 83.3, 87.0, 50.5 ps at SS and 65.5, 65.5, 69.0, 27.3 ps at FF in groups 0 to 3 (limit 60); every group's flop count equals the chain list; shift hold met, worst +22.7 ps at SS and +8.6 ps at FF within group 0
   * - ``make paths-final BLOCK=cse64``
     - bus port into stage 1 -0.8 ps at SS in the project's own timing (sign-off: -23.7 ps)
   * - utilization, Vt, floorplan and scan checks
     - pass: 62.0%, SLVT 7.6%, lane groups in dump-chain order, ingest centred at mid-height, ring logic east of the lanes, 4 x 6,799 flops
   * - ``make equiv BLOCK=cse64`` on the routed netlist
     - proved equal to the RTL (eqcheck exit 0), with the 43 gate copies merged
   * - shift activity
     - every one of the 27,195 scan flops toggles 0.45 to 0.98 times per shift edge in the shift window (sign-off's transition rate over the 100 MHz phase), chains 48 to 71 included (at least 0.46)

``make handoff BLOCK=cse64`` wrote every view (LEF 351.216 x 235.440 um
with 1,382 pins and the supply shapes under all 162 feed points, Liberty for
both modes at SS, TT and FF, netlists, SPEF, SDC, reports). Its own check
then failed on three output arcs of the models: ``bus_out[519]`` at SS
differs from the block's timing by -5.3 ps (max) and +3.6 ps (min), and
``scan_out[71]`` by -4.2 ps, over the 1% of the budget that the check
allows. Every input arc agreed within 0.03 ps. ``make library`` then merged
the hand-off GDS files of both blocks into one library with exactly the
tops ``cse_top`` and ``cse64_top``, the 293 cell names that they share
holding identical layouts.

What was not run: a scripted hold ECO round on the routed database with
extracted parasitics, which is left for closure.
