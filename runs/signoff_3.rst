Sign-off run 3: the release layout, recorded
============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run in a clean clone
of commit fd52eed with an empty build folder. It rebuilt synthesis and every
layout stage to the GDS (about 15 minutes), ran the whole sign-off with
``--record`` (73 minutes), the shift-mode power and IR run, the drop maps and
the project's own checks. The layout is the one that layout run 4 closed
with the routed setup repair aimed at 15 ps (commit 3b86f55): the flow's
own final figures are layout run 4's (+15.6 ps setup, +7.5 ps hold), and
the 19 recorded figures equal, digit for digit, those of an earlier
``--record`` run on the same layout whose build was lost with its machine.
The whole run ended::

  SIGNOFF PASS cse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no ``../shared/lock`` beside it, so the lock check had
nothing to compare here; ``signoff lock`` in the same clone then gave
``LOCK PASS``. ``runs/signoff.csv`` is this run's record. The shift-mode run
(``--only power,ir``) ended ``SIGNOFF PARTIAL`` with both of its checks
passed, and every project check passed.

Exit criteria
-------------

1. Hold in shift is met at SS and FF within every group and across every
   group boundary, and every group's spread is at most 60 ps (tables below,
   ``make spread-final``).
2. The chain simulation (``make sim-chains``) passes on the routed netlist
   with the four staggered phases, seeds 1 and 2, with the scan enables
   changing between load, capture and unload while the clocks are stopped.
3. Static IR drop is within 2.4% (3% at 1.25 times the peak) on both rails
   in both power modes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - limit
   * - setup, func at SS, TT, FF (ps)
     - +5.7, +84.7, +128.5
     - >= 0
   * - hold, func at SS, TT, FF (ps)
     - +23.0, +12.6, +7.5
     - >= 0
   * - setup, shift at SS (ps)
     - +411.9
     - >= 0
   * - hold, shift at SS, TT, FF (ps)
     - +23.0, +12.6, +7.5
     - >= 0
   * - worst slew, func and shift at SS, TT, FF (ps)
     - 248.5 (``hold14739/Y``), 181.9 (``load_slew6704/A``),
       170.7 (``rebuffer11994/A``); 0 pins over in every mode and corner
     - <= 320
   * - clock skew, port skew at SS (ps)
     - 42.6, 16.9
     - port skew <= 37.0
   * - clock latency, clock slew (ps)
     - 424.7, 43.5
     - slew <= 60
   * - power, func peak at TT (mW)
     - 128.0 (memories 63.5, clock 16.5, leakage 2.7) (est.)
     -
   * - power, shift peak at TT (mW)
     - 103.1 (est.)
     -
   * - IR drop, func: VDD, VSS
     - 12.3 mV (1.76%), 13.5 mV (1.93%) (est.)
     - <= 2.4%
   * - IR drop, shift: VDD, VSS
     - 7.9 mV (1.12%), 8.7 mV (1.24%) (est.)
     - <= 2.4%
   * - utilization, SLVT share
     - 60.9%, 10.5%
     - 62% +- 1.5, <= 28%
   * - cells: synthesized, placed
     - 84,207, 102,765
     - about 85,000 synthesized
   * - die area (um2)
     - 75,209.5
     - <= 75,210
   * - iteration cycles
     - 448
     - <= 800
   * - mutants, control mutants
     - 93.3% (28 of 30), 100% (20 of 20)
     - >= 85%, >= 70%
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - wire length
     - 1.424 m
     -

The worst setup path at SS runs from the ``beam_ready`` port into the sweep
controller's window index, and the worst hold path at FF is a scan path
within lane logic (``carry_i`` of lane 0 to an SI pin of lane 4). The two
mutant survivors (23 and 24) sit in the shift-phase gate of phase 0, which
only the chain simulation exercises (``doc/verification.rst``).

Report excerpts::

  slack  setup/func/SS   0.005661 ns, beam_ready to u_ingest.u_sweep_ctrl.window_index[2]/D
  slack  hold/func/FF    0.00747 ns, u_lanes.g_lane[0].u_lane.carry_i/QN to u_lanes.g_lane[4].u_lane.dump_out[41]/SI
  slack  setup/shift/SS  0.41185 ns, rst_n to u_store.g_channel[5].u_channel.candidate[18]/D
  ir     drop/VDD  1.7586 % (at most 2.4), 12.3 mV at clkbuf_leaf_114__022426_ (94.635, 137.97)
  ir     drop/VSS  1.926 % (at most 2.4), 13.5 mV at clkbuf_leaf_18__022400_ (94.23, 138.24)
  shift  drop/VDD  1.1226 % (at most 2.4), 7.86 mV at clkbuf_leaf_114__022426_ (94.635, 137.97)
  shift  drop/VSS  1.2384 % (at most 2.4), 8.67 mV at clkbuf_leaf_18__022400_ (94.23, 138.24)

Shift-clock spread and shift hold
---------------------------------

``make spread-final`` times the final database in the router's timer with
the sign-off run's SPEF of each corner.

.. list-table:: Spread of each group's shift clock over its 4,959 flops (ps)
   :header-rows: 1

   * - corner
     - group 0
     - group 1
     - group 2
     - group 3
   * - SS
     - 42.6
     - 32.3
     - 33.6
     - 32.0
   * - FF
     - 25.8
     - 20.5
     - 22.4
     - 18.8

.. list-table:: Worst shift hold slack (ps) and the path that sets it
   :header-rows: 1
   :widths: 14 12 12 62

   * - groups
     - SS
     - FF
     - path at FF
   * - 0 to 0
     - +22.9
     - +7.5
     - ``u_lanes.g_lane[0].u_lane.carry_i`` to ``g_lane[4].u_lane.dump_out[41]`` SI
   * - 1 to 1
     - +26.1
     - +9.2
     - ``u_store.g_bank[0].u_bank.word[66]`` to ``word[77]`` SI
   * - 2 to 2
     - +24.6
     - +8.3
     - ``u_store.request_search`` to ``u_extractor.u_search.last_beam[3]`` SI
   * - 3 to 3
     - +23.1
     - +7.6
     - ``u_extractor.u_cancel.offset_short[4]`` to ``offset_short[3]`` SI
   * - 0 to 1
     - +7,535.0
     - +7,512.1
     - ``u_ring_node.u_bridge.request_data[13]`` to ``bus_write_data[13]`` D
   * - 1 to 2
     - +7,565.3
     - +7,523.4
     - ``u_store.g_channel[4].u_channel.saturate_sign[5]`` to store memory 4 ``wd_in[95]``
   * - 2 to 3
     - +7,572.7
     - +7,516.1
     - ``u_table.ring_op_wdata[97]`` to table memory 0 ``wd_in[97]``
   * - 3 to 0
     - +7,745.8
     - +7,635.9
     - ``u_extractor.u_cancel.delta[2][25]`` to ``u_store.g_channel[1].u_channel.delta[97]`` D

A boundary path is launched by one phase and captured by the next one
2.5 ns later, and the hold check sets it against the capturing phase's
previous edge, so its slack is about 7.5 ns. The paths in the other
direction (1 to 0, 2 to 1, 3 to 2, 0 to 3) have at least +2,515 ps, and
those two groups apart at least +5,060 ps, at FF.

Through-bus stages and the search
---------------------------------

``make paths-final`` (``scripts/report_paths.tcl``) gives each stage of the
520-bit through-bus and the search's running maximum, with the same SPEF.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - port ``bus_in`` to stage 1
     - +44.3
     - +76.7
     - +216.0
     - +25.6
   * - stage 1 to stage 2
     - +148.9
     - +151.0
     - +439.0
     - +75.2
   * - stage 2 to stage 3
     - +155.8
     - +157.7
     - +447.8
     - +69.8
   * - stage 3 to port ``bus_out``
     - +124.0
     - +143.4
     - +261.4
     - +61.0
   * - search running maximum
     - +48.1
     - +28.0
     - +315.9
     - +9.1

Power activity
--------------

The functional peak is the run ``test=workload``. Its activity file
(``build/signoff/cse/activity/activity.tcl``, toggle rate and duty of each
net) was read for these figures. ``clk`` runs at 1.35 GHz. Each of the 520
``bus_in`` bits toggles 0.497 to 0.503 times a cycle (mean 0.500), and each
``bus_out`` bit the same, so the through-bus is at 50%. ``smp_valid`` is high
64.8% of the 238.4 us run, while capture runs from 68.6 to 231.3 us (68.3%
of the run), so samples arrive in about 95% of the capture cycles, the rest
being the beam handshakes. Per capture cycle, the term registers of every
one of the 16 lanes toggle 0.45 to 0.51 times and the carry registers 0.43
to 0.55 times: every lane correlates at full rate. The shift peak is the run
``test=shift_power``, with every scan flop shifting random data on its own
staggered phase.

Every memory is counted at 3 mW, because the store and table memories are
the one master ``fakeram_256x128`` and macro_mw is given a master. The four
table memories are specified at 1 mW, so the IR figures overstate their
share by 8 mW in all and are on the safe side. The memories' power and
timing rest on their typical-only model, so the power, IR and memory path
figures are estimates.

The worst drop of both rails, in both modes, lies at the row ends of the
middle channel just below the north memory row, about (94.5, 138) um, where
clock leaf buffers stand together (``signoff_3_drop_func.png`` and
``signoff_3_drop_shift.png``, VDD left and VSS right, drawn by
``scripts/drop_map.py``).

.. image:: signoff_3_drop_func.png
   :width: 500

.. image:: signoff_3_drop_shift.png
   :width: 500

Chain simulation and reset check
--------------------------------

``make sim-chains`` passed at seeds 1 and 2 on ``build/layout/final.v``: 48
chains of 413 and 414 flops, loaded, held across the enable changes,
captured with one ``clk`` pulse and unloaded, with 0 unknown bits outside
the memory read registers (1,408 and 416 unknowns inside them). Seed 2 had
failed on the same netlist in an earlier run with 32 unknowns in
``u_table.table_access_rdata``, which loads the table memory's read data in
capture; commit fd52eed added that register to the bench's list of memory
read registers. ``make sim-xcheck`` passed.
