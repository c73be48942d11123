Layout run 1: first placement of the synthesized engine
=======================================================

The first complete netlist (LANES 64, 102,399 cells, 22,401 registers, 20
memories) was placed with the floorplan, region, grid and scan stages as
committed. The core came out at 340.4 x 226.8 um from the netlist's area
(14,943 um2 of cells, 1,633 um2 more for the scan twins, 28,090 um2 of
memory, 14% growth allowed, 62% utilization). The west strip is 51.2 um and
the east strip 41.0 um, which leaves the pin channels at their 16.2 um
floor and the middle channel at 58.8 um.

.. image:: layout_place_1.png

The picture shows the placement density. The strips stand near the planned
density, the pin channels hold their banks, and the ring and slow regions in
the middle channel are thinly filled.

Result
------

Placement is legal, the groups hold 5,600 registers each (spread 0.02%),
and the longest chain has 467 registers, over the limit of 450.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after placed repair
     - aim
   * - WNS (ps)
     - -897 (earlier netlist)
     - -263.5
     - -37
   * - TNS (ns)
     - -3,017 (earlier netlist)
     - -300.1
     -

The miss is spread over the units whose arithmetic closes in one cycle:

.. list-table::
   :header-rows: 1

   * - endpoints under
     - failing ends
     - worst (ps)
   * - ``u_store.g_bank``
     - 1,884
     - -263.5
   * - ``u_store.g_channel``
     - 871
     - -223.5
   * - ``u_lanes.g_lane``
     - 721
     - -129.3
   * - ``u_extractor.u_cancel``
     - 338
     - -186.8
   * - ``u_extractor.u_amplitude``
     - 100
     - -189.1
   * - ``u_extractor.u_angle``
     - 87
     - -159.2
   * - ``u_extractor.u_interp``
     - 51
     - -158.7
   * - ``u_ingest.u_sweep_ctrl``
     - 15
     - -170.9

Cause
-----

The worst path runs from ``u_store.g_bank[9].u_bank.word_search`` through
four repeaters (90 ps of wire), a select, a 16-bit ripple adder of full-adder
and majority cells and the saturation into ``word[98]``::

  u_store.g_bank[9].u_bank.word_search$_SDFF_PP0_/QN   42.2
  rebuffer8511 .. rebuffer8514 (INVx6)                 134.7
  _177147_ .. _177156_ (FAx1, MAJx2)                   532.2
  _184838_ (AND2x4, fanout 15)                         734.5
  u_store.g_bank[9].u_bank.word[98]/D                  944.0   slack -263.5

In the earlier netlist the same bank path started at the shared delta
register ``u_store.odd_delta``, which needed seven repeaters (175 ps) to
reach bank 3. The lanes miss on their accumulator, a 14-stage ripple chain
fed by a broadcast register with 20 loads. Placed repair rebuilds some of
these adders and swaps 17% of the cells to SLVT, which took the earlier
netlist from -897 to -193 ps, but no layout step closes a 16-bit ripple add
plus saturation plus a cross-field wire in 741 ps.

Fixes asked of the RTL
----------------------

* Store banks: register the delta and the control (``word_search`` and its
  kin) inside each channel, so that no wire across the field sits in the
  add, and split the read-modify-write into an add cycle and a saturate and
  write cycle.
* Lanes: pipeline the accumulator add, or register the broadcast copy per
  lane group closer to its lanes.
* Extractor cancel, amplitude, angle and interpolation: one more register
  stage in each product and sum that misses by over 150 ps.
* Scan: 22,401 registers in 48 chains give 467 a chain. Either the
  register count falls to 21,600 or less, or the chain count rises to 52 or
  more (a multiple of 4).

Not checked
-----------

Hold, the clock trees, routing and the power grid's drop were not judged on
this run. The text density map that the stage wrote first was dropped
because it counted cells at their corner and read over 100% beside the
memories, and the picture's density map is used instead.
