Layout run gated_1: the first layouts with gated register banks
================================================================

The RTL of release 1.1 clocks 14,076 of its 19,854 flops through 144 clock
gates (120 of them in front of register banks). Four passes took it from
synthesis to the GDS with 8 threads, 10 to 15 minutes each, and each was
judged by ``signoff run --only slack,electrical,clocks`` (parasitics from
the third on). The floorplan, the outline and the stages up to the clock
tree did not change between them.

Mutants first
-------------

The mutant check at the release bars (``signoff run --only
design,bench,mutants``) ran on the merged gated RTL alongside the synthesis
and layout of pass 1, and passed: 28 of 30 and 17 of 20 caught, with
survivors 13, 25, 95, 107 and 114, the same draw that sign-off run 4
judged (``doc/verification.rst`` answers them).

Clock tree
----------

The scan stage split 51 gates whose flops straddle a group boundary, so 171
gates drive flops. Before routing, the tree stage reported each group's
shift-clock spread with the gated and free branches in, and the clk
arrival at the 1,304 port registers (estimated parasitics):

.. code-block:: text

   scene       group  flops  gated gates  depth  earliest    latest    spread      free     gated
   shift_slow      0   4963   2096    26   7-10     436.3     482.2      45.9     452.5     457.5
   shift_slow      1   4963   3891    37   5-10     431.4     473.0      41.6     458.5     451.7
   shift_slow      2   4963   3825    53   5-10     442.7     470.1      27.4     455.9     455.6
   shift_slow      3   4963   4264    55   7-11     444.1     478.0      33.9     457.7     456.5
   shift_fast      0   4963   2096    26   7-10     268.3     316.3      47.9     281.7     287.8
   scene       registers      mean     below     above     limit
   func_slow        1304     538.6      14.4      19.5      30.0
   func_fast        1304     337.9      12.9      21.4      30.0

The mean arrival of gated and free flops differs by at most 7 ps in any
group, so the stock tree builder balanced the gated branches against the
free ones, and no group came near the 60 ps limit.

Pass 1: slew on the scan enables and a hold miss
------------------------------------------------

.. code-block:: text

   fail slew/func/SS: 62 pins over; worst u_lanes.g_lane[5].u_lane.dump_out[19]$_DFF_P_/SE 0.3683 ns (at most 0.32)
   fail hold/func/FF: -0.001257 ns (at least 0), u_store.request_dump_data[95]$_DFF_P_/QN to u_lanes.dump_data[88]$_DFF_P_/SI

The 62 pins were the scan enables of lanes 1 and 5, driven by one
``BUFx12f`` that stood 95 um away. The placement stage builds the scan
enable trees and then marks them to be kept, so the routed repair never
touched them. The sign-off power run also stopped with "the parasitics do
not fit the layout": the gate copies of the scan stage were named with bare
brackets (``g_entry[5].u_entry_gate.u_icg_group2``), which the parasitics
reader took for a bus bit, so their clock nets had no parasitics at all.

Passes 2 to 4: fixes
--------------------

* Pass 2 moved the far scan-enable buffers to their loads. The slew miss
  moved to the buffers above them (68 pins, 394 ps at ``load_slew6594/A``).
* Pass 3 named every copy after its original's escaped database name. The
  parasitics check then passed, and the hold miss on the path table, which
  had come from a copy's clock net without wire, was gone.
* Pass 4 lifted the keep marks and the case analysis on the scan enables
  for one slew repair on the extracted wires, and set the case analysis
  again after it: the routed repair then saw 72 misses and left none. The
  SI pin of ``u_lanes.dump_data[88]`` met the 10 ps hold margin in the
  repair and ended 0.3 ps short after routing (2.1 ps in sign-off), in
  every pass. Each endpoint within 20 ps of hold at FF whose setup has 60 ps
  of room now gets one buffer in front of its pin (1,044 of them).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (layout run 4)
     - pass 1
     - pass 4
   * - setup WNS, func SS (flow, ps)
     - +15.6
     - +10.9
     - +10.7
   * - hold WNS, FF (flow, ps)
     - +7.5
     - -0.3
     - +8.4
   * - slew misses (flow / sign-off at SS)
     - 0 / 0
     - 73 / 62
     - 0 / see signoff_4
   * - hold buffers of the routed repair
     - 991
     - 986
     - 3,903 (2,859 + 1,044 by hand)
   * - cell and memory area (um2)
     - 44,340
     - 44,184
     - 44,413
   * - utilization
     - 60.9%
     - 60.7%
     - 61.0%
   * - router violations
     - 0
     - 0
     - 0

Pass 4 is the layout of sign-off run 4 (``signoff_4.rst``). Removing the
recirculating muxes took 7,000 cells out of synthesis (77,231 against
84,207), and the hold buffers of the routed repair gave most of that area
back. On pass 1 the chain simulation passed (seeds 1 and 2, and the four
negative runs), and the power run stopped on the missing parasitics. IR and
DRC were not run on passes 1 to 3.
