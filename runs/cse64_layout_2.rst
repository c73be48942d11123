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
