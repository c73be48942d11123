Layout run 4: chains by column, port buffers, scan-enable trees
===============================================================

Runs quick1 and quick2 took the frozen LANES 16 outline through every
stage to the GDS with 8 threads, about 10 minutes each, and were judged by
``signoff run --only slack,electrical,crossings,clocks``. They closed four
classes that the whole run signoff_1 had failed.

.. image:: layout_units.png
   :width: 560

Scan ports and chain ends
-------------------------

The one setup miss of signoff_1 (-3.3 ps, ``scan_in[25]`` to an SI pin of
``u_table``) came from chain 25 starting at the east end of its band, about
250 um from its pin. Each group's stripe is now cut into 12 columns of
equal count. A chain runs down the west half of its column and back up the
east half, and its two scan ports are placed on the north edge above its
first and last flop.

A chain end on a crossing register is replaced by another register of
that half of the chain. In quick1 only synchronizer and bridge registers
were kept off the ends, and the crossings check found chain 11 ending on
``u_ring_node.stage_data[2][17]``, a ring-clock register, which
``scan_out[11]`` then read on ``clk``. From quick2 on, every register on the
ring mux is kept off the ends too, and the crossings check passes. In quick2
the register taken in its place was the next one back along the chain,
which left chain 11 ending 210 um from its port, at the south edge, because
the top of its column holds ring registers only. The final stitching takes
the register of that half that stands nearest the north edge instead. Of
the 96 chain ends, 70 then stand within 25 um of the north edge and all
within 90 um. The lowest (y = 136.5 um) lie at the top of the middle
channel, in columns whose flops end below a memory row.

Slew
----

All nine slew misses of quick1 (worst 359 ps at ``rebuffer14085/A``) and
the 37 of signoff_1 lay on one kind of net, the scan-enable trees. The
enables are held by case analysis in both modes, so the flow's timer saw no
transition on those nets, and setup repair had restrung them with INVx1
cells driving 23 fF. The placement stage now frees the enables while it
repairs slew and load, with 30% of the slew limit in hand, and then marks
the 757 tree buffers so that later repairs keep them.

Ports
-----

Every data and control port now meets one buffer at its pin: 655 inputs
and 672 outputs from the port buffering, and the four scan enables by hand,
because the port buffering skips inputs under case analysis.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_1
     - quick1
     - quick2
   * - setup, func at SS (ps)
     - -3.3
     - +3.9
     - +2.2
   * - slew misses at SS, worst
     - 37, 442 ps
     - 9, 359 ps
     - 0, 253 ps
   * - ports without a buffer
     - 26
     - 0
     - 0
   * - crossings
     - 1 chain end on a bridge register
     - 1 chain end on a ring register
     - pass
   * - longest chain, group spread
     - 414, 0.0%
     - 414, 0.0%
     - 414, 0.0%

The flow's own final report, on its own extraction, reads 5 ps more
pessimistic than sign-off on setup::

  func_slow    setup WNS     -3.1 TNS       -3.1   hold WNS     21.4 TNS        0.0
  func_fast    setup WNS    124.5 TNS        0.0   hold WNS      6.1 TNS        0.0
  shift_slow   setup WNS    513.2 TNS        0.0   hold WNS     21.4 TNS        0.0
  shift_fast   setup WNS    853.1 TNS        0.0   hold WNS      6.1 TNS        0.0

The router left no violation, utilization is 60.9% and the SLVT share
10.2%. IR drop, DRC, LVS and the bench were not judged in these runs. The
whole run on the quick2 layout is recorded in signoff_2.rst.

Runs quick3 and quick4: setup in hand for sign-off
--------------------------------------------------

In run quick3 sign-off's slack check read -7.7 ps
of setup at SS on a ``beam_ready`` port path, which the flow's own timing
had placed 11 ps better: sign-off's extraction and its port reference read
harsher than the flow on some port paths. Commit 3b86f55 therefore aims the
routed setup repair of the ECO stage (``flow/eco.tcl``) at +15 ps instead of
0. Run quick4, the release layout, is that commit's flow.

The ECO stage of the release layout, rebuilt in sign-off run 3, took the
routed database from the flow figures in its ``before.rpt`` to those in
``after.rpt`` and wrote the changes to ``changes.rpt``::

  before  func_slow  setup WNS   3.7   hold WNS 21.8   func_fast hold WNS 6.6
  after   func_slow  setup WNS  15.6   hold WNS 22.8   func_fast hold WNS 7.5
  changes added 991 (982 BUFx2 and 9 BUFx4, hold buffers), resized 62, removed 0

Sign-off then read +5.7 ps of setup at SS and +7.5 ps of hold at FF
(``signoff_3.rst``), so 9.9 ps of the 15 ps was taken by the difference
between the two timers on the worst path.
