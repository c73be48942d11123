Derivative layout: closure passes 2 and 3
=========================================

Both passes rebuilt ``cse64`` from its first synthesis with the closure
steps of this round, at ``THREADS=8``, on the frozen outline. Pass 2 is b3
of ``cse64_clock_1.rst`` taken to GDS, pass 3 adds the group muxes beside
the clk pin and a second balancing after the clock-tree stage's repairs.
Pass 3 is the layout that the partial sign-off run below judged.

Scan-enable trees
-----------------

The enables are constants in both modes, so the repairs never gave them a
tree of their own; in the first pass 139 SE pins of group 0 ended at up to
385 ps after routing (limit 320 ps at SS). ``flow/enable_tree.tcl`` now
cuts each group's SE pins into leaves of at most 24 within 30 um and
branches of 8 buffers, in the placement stage, after the clock gates have
found their places. Every buffer joins the placement region that holds
most of its loads (``flow/join_regions.tcl``).

.. list-table::
   :header-rows: 1

   * - try, placement stage
     - worst SE pin at SS
     - SE pins over 250 ps
   * - trees built in the scan stage, reworked by the repair
     - 224 ps
     - 0, with buffers strung 30 um from their loads
   * - kept from the repair, no region membership
     - 637 ps
     - 722: 438 buffers thrown out of the lane regions by about 40 um
   * - buffers in their loads' regions
     - 618 ps
     - 56: leaves of a thin, sparse column at a stripe's edge, 100 um tall
   * - leaves limited to 30 um
     - 994 ps
     - 15: the clock gates moved after the scan stage, leaving their leaves behind
   * - built in the placement stage (kept)
     - 179 ps
     - 0

The trees add 1,375 buffers (328 to 384 a group, four levels).

Hold rounds
-----------

The routed repair's buffer before every endpoint within 20 ps of hold
(1,088 in the first pass) is gone. In its place ``flow/eco.tcl`` repairs
hold on the extracted wires, routes the new buffers, extracts again and
repeats, up to three rounds, aiming at 4 ps in every scene. Neither pass
reached the aim. Pass 2 stopped at +1.3 ps (shift, FF) after 579 more
buffers. In pass 3 the rounds added 75 buffers and left the shift mode at
-67.2 ps at SS and -36.6 ps at FF. These misses are functional inputs that
the shift mode times against ``test_clk``, such as ``beam_ready`` into the
sweep controller (budget 0 to 1.0 ns). With the group muxes beside the clk
pin, group 0's shift clock crosses the core before its tree and reaches
those registers 190 ps after the test clock's reference register. The same
endpoints miss setup in the functional mode, so the repair will not delay
them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (pass d)
     - pass 2
     - pass 3
   * - setup at SS, flow's extraction
     - -19.3 ps
     - -55.5 ps (TNS -14.9 ns)
     - -49.8 ps (TNS -18.4 ns)
   * - hold, worst scene, flow's extraction
     - +9.3 ps (FF)
     - +1.4 ps (shift, FF)
     - -67.2 ps (shift, SS)
   * - shift spread at the clock-tree stage, groups 0 to 3, SS
     - 56.5, 86.7, 88.7, 40.3
     - 77.5, 34.6, 34.0, 35.0
     - 38.2, 29.4, 37.8, 29.7
   * - same, FF
     - 62.0, 70.8, 71.1, 25.3
     - 50.6, 31.1, 41.2, 28.8
     - 33.6, 36.9, 48.3, 30.7
   * - port registers from their mean at the clock-tree stage, SS
     - 22.5, 30.3
     - 22.6, 33.9
     - 13.5, 15.1
   * - mean port-register arrival at SS
     - 542 ps
     - 611 ps
     - 533 ps
   * - clock delay buffers
     - none
     - 1,934
     - 3,691
   * - router violations
     - 0
     - 0
     - 0

The setup misses of both passes are the port paths into bus stage 1 and
from ``path_ready``. Each input budget is timed from the mean port-register
arrival derated late, against the capture register's arrival derated early,
so about a tenth of the clock latency is lost at SS, and as much again at
FF where hold must be met. The hold repair meets the FF side with up to
seven buffers on the input, and those take about 330 ps at SS. In the first
pass the same paths missed by 23.7 ps in sign-off.

Partial sign-off run on pass 3
------------------------------

``signoff run signoff/cse64.toml -j 4 --only
slack,clocks,electrical,power,ir --out build/signoff/cse64-closure`` judged
pass 3 from commit fc1e73e and ended ``SIGNOFF FAIL``: slack and
electrical open on their pending rows, ir and clocks failing only because
their pending rows no longer had anything to cover (both rows are gone).
Power at the functional peak was 127.1 mW.

.. list-table::
   :header-rows: 1

   * - check
     - first pass (``cse64_signoff_1.rst``)
     - pass 3
   * - slack
     - setup -23.7 ps (69 endpoints)
     - setup -52.6 ps at SS (669 endpoints, TNS -17.8 ns, port paths);
       shift hold -61.8 ps at SS, -32.9 ps at FF (117 and 173 functional
       inputs against ``test_clk``)
   * - electrical
     - 139 SE pins up to 385 ps
     - every SE pin within 320 ps; 9 group-mux select pins at 454 ps
   * - power at the functional peak
     - 126.3 mW, 63.6 mW outside the memories
     - passes; 64.4 mW outside the memories (clock tree 11.1, other
       buffers 11.5, clock control 4.1 mW)
   * - clocks
     - clk port skew 40.5 ps, clock slew 67.5 ps at TT
     - every clock item passes (22 of 22), port skew and clock slew
       included
   * - ir at the functional peak
     - VDD 2.84%, VSS 3.11%
     - VDD 1.64%, VSS 2.00% (limit 2.4%), so its pending row is gone

The drop fell without a change to the grid. The worst spots of the first
pass stood on a pile of lane leaf buffers that the legalizer had pushed to
the edge of the lane region at the mouths of the first pin channels; with
the leaves inside their registers' region, the mouths show only the usual
edge of the memory rows. The map below is drawn on the first pass's scale
(0 to 21.79 mV, ``scripts/drop_map.py --top``); compare
``cse64_signoff_1_drop_func.png``.

.. image:: cse64_layout_2_drop_func.png
   :width: 600

The project's spread check on pass 3's final DEF with the run's
parasitics passes at both corners: 46.0, 40.9, 45.1 and 42.1 ps at SS and
31.1, 38.8, 42.3 and 28.0 ps at FF in groups 0 to 3, every group's flop
count equal to the chain list, shift hold on the chains met within every
group (worst +8.8 ps at FF) and across every group boundary.
