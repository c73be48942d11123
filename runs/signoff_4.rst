Sign-off run 4: the gated layout, recorded
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run at commit e8e9c87
on the layout of pass 4 of ``layout_gated_1.rst``, whose stages the build
folder held from the committed scripts. It ran the whole sign-off with
``--record`` (about 70 minutes), the shift-mode power and IR run, the drop maps
and every project check. The whole run ended::

  SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was judged and passed. ``runs/signoff.csv`` is this run's record
(commit 0b6ed6f). The shift-mode run (``--only power,ir``) passed both of
its checks, and every project check passed: utilization, Vt share, scan
groups, the flow's own slack, the spread and shift hold at SS and FF, the
stage paths, the chain simulation with its four negative runs, the
four-state reset check and the 19 unit testbench runs.

Exit criteria
-------------

1. Hold in shift is met at SS and FF within every group and across every
   group boundary, and every group's spread is at most 60 ps with the gated
   branches in (tables below, ``make spread-final``). Each group's count of
   flops on its phase, 4,963, equals the stitched chain list.
2. The chain simulation passes on the routed netlist with the four
   staggered phases, seeds 1 and 2. It now captures through the gates: in
   seed 1, 14,076 gated flops behind 171 gates were checked, 3,087 of them
   captured a new value through an open gate and 2,614 held against a
   different input behind a closed one, with no mismatch. With the test
   enable of ``u_regs.u_config_gate`` tied to 0, the load failed on exactly
   that gate's chains, 13 to 17.
3. Static IR drop is within 2.4% on both rails in both power modes, each
   at its peak window.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.0
     - limit
   * - setup, func at SS, TT, FF (ps)
     - +7.3, +86.5, +130.3
     - +5.7, +84.7, +128.5
     - >= 0
   * - hold, func at SS, TT, FF (ps)
     - +35.1, +20.8, +8.2
     - +23.0, +12.6, +7.5
     - >= 0
   * - setup, shift at SS (ps)
     - +528.6
     - +411.9
     - >= 0
   * - hold, shift at SS, TT, FF (ps)
     - +35.1, +20.8, +9.2
     - +23.0, +12.6, +7.5
     - >= 0
   * - worst slew, every mode at SS (ps)
     - 280.6, 0 pins over
     - 248.5, 0 pins over
     - <= 320
   * - clock skew, port skew at SS (ps)
     - 48.4, 22.3
     - 42.6, 16.9
     - port skew <= 37.0
   * - clk latency at SS, clock slew (ps)
     - 479.5, 44.8
     - 424.7, 43.5
     - slew <= 60
   * - power, functional peak at TT (mW)
     - 102.2 (memories 63.5) (est.)
     - 129.4 (memories 63.5) (est.)
     -
   * - power outside the memories, functional peak (mW)
     - 38.7
     - 65.9
     - <= 49.4
   * - power, shift peak at TT (mW)
     - 82.3 (est.)
     - 81.5 (est.)
     -
   * - IR drop, func: VDD, VSS
     - 1.44%, 1.80% (est.)
     - 1.76%, 1.93% (est.)
     - <= 2.4%
   * - IR drop, shift: VDD, VSS
     - 0.66%, 0.70% (est.)
     - 0.57%, 0.65% (est.)
     - <= 2.4%
   * - utilization, SLVT share
     - 61.0%, 10.3%
     - 60.9%, 10.5%
     - 62% +- 1.5, <= 28%
   * - cells: synthesized, placed
     - 77,211, 105,479
     - 84,207, 102,765
     - about 85,000 synthesized
   * - mutants, control mutants
     - 93.3% (28 of 30), 85.0% (17 of 20)
     - 93.3%, 100%
     - >= 85%, >= 70%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0

The release 1.0 power and IR figures are those of ``power_peak_1.rst``,
taken at the same windows. The worst setup path at SS now runs from the
``path_ready`` port into the path output's data register, whose full load
condition stays in the register behind a wider gate enable. The worst hold
path at FF is a path inside a store channel, and the worst shift hold
within a group is the SI pin of ``u_lanes.dump_data[88]`` that the routed
repair mends by hand (``layout_gated_1.rst``).

Report excerpts::

  slack  setup/func/SS   0.007301 ns (at least 0), path_ready to u_extractor.u_path_out.path_data[36]$_SDFFE_PP0P_/D
  slack  hold/func/FF    0.008214 ns (at least 0), u_store.g_channel[1].u_channel.absolute_q[3][15]$_DFF_P_/QN to u_store.g_channel[1].u_channel.magnitude_i_larger[3][15]$_DFF_P_/D
  slack  hold/shift/FF   0.009151 ns (at least 0), u_store.request_dump_data[95]$_DFF_P_/QN to u_lanes.dump_data[88]$_DFF_P_/SI
  clocks port_skew/func/SS/clk  0.022326 ns (at most 0.037035), u_bus_stage1.q[120]$_DFF_P_/CLK at 0.4572, mean 0.4795
  ir     drop/VDD  1.4397 % (at most 2.4), 10.1 mV at clkbuf_9_36__f__022562_ (94.878, 137.97)
  ir     drop/VSS  1.8027 % (at most 2.4), 12.6 mV at clkbuf_7_19_0__022561_ (166.59, 137.7)
  shift  drop/VDD  0.65586 % (at most 2.4), 4.59 mV at clkbuf_11_0_0_test_clk (203.202, 220.59)
  shift  drop/VSS  0.703 % (at most 2.4), 4.92 mV at clkbuf_11_0_0_test_clk (203.202, 220.86)
  power  total     102.2 mW on the run test=workload, mode func, corner TT

The drop maps are ``signoff_4_drop_func.png`` and
``signoff_4_drop_shift.png``.

Power by unit
-------------

``scripts/power_units.py`` splits each run's ``power/instances.tsv`` by
unit and counts, from the final netlist, the flops whose clock comes
through a bank gate. Repair buffers count with the cell that drives them,
and the clock tree has its own row. Release 1.0 is ``power_peak_1.rst``.

.. code-block:: text

   unit                          1.0 mW  1.1 mW  flops  gated  share gates
   clock tree                     16.51   10.10      0      0   0.0%     0
   u_store.g_channel               7.13    1.44   4376   3616  82.6%    33
   u_bus_stage1                    5.35    5.55    520      0   0.0%     0
   u_lanes.g_lane                  5.29    4.06   2376    896  37.7%    16
   u_bus_stage2                    5.13    5.19    520      0   0.0%     0
   other buffers                   4.52    4.80      0      0   0.0%     0
   u_store.g_bank                  4.11    1.14   2592   2048  79.0%    19
   u_extractor.u_path_table        2.83    0.07   1752   1752 100.0%    48
   u_bus_stage3                    2.67    2.58    520      0   0.0%     0
   u_extractor.u_cancel            2.37    0.19   1456   1432  98.4%    13
   u_ingest                        1.37    1.38    519    256  49.3%     1
   u_extractor.u_angle             1.32    0.10    828    798  96.4%     8
   u_table                         1.29    0.04    803    793  98.8%     5
   u_extractor.u_amplitude         0.87    0.06    533    514  96.4%     5
   u_regs                          0.84    0.05    508    480  94.5%     4
   u_extractor.u_search            0.81    0.15    488    419  85.9%     4
   u_broadcast                     0.73    0.71    144      0   0.0%     0
   u_lanes                         0.71    0.12    430    380  88.4%     1
   u_store                         0.66    0.44    375    140  37.3%     1
   u_extractor.u_interp            0.64    0.04    402    387  96.3%     8
   u_extractor                     0.29    0.13    165    101  61.2%     4
   u_ring_node                     0.28    0.29    466      0   0.0%     0
   u_extractor.u_path_out          0.12    0.02     75     64  85.3%     1
   u_clock_ctrl                    0.02    0.02      2      0   0.0%     0
   u_reset_sync                    0.00    0.01      2      0   0.0%     0
   u_ring_reset_sync               0.00    0.00      2      0   0.0%     0
   outside the memories           65.87   38.67  19854  14076  70.9%

Power outside the memories fell from 65.9 to 38.7 mW (41%), 10.7 mW below
the target of 49.4 mW. The clock tree fell from 16.5 to 10.1 mW, because
its branches below the gates stand still. The extractor, the table, the
registers and the store lost 72% to 98% of their power. The lanes lost 23%,
because their accumulators clock while a sample is valid, and the ingest
unit nothing, because its chip line shifts at the full sample rate. The
three through-bus stages (13.3 mW), the lanes and the broadcast, which
stay ungated as planned, are now most of what remains.

Shift-clock spread and shift hold
---------------------------------

``make spread-final`` times the final layout in the open timer with the
sign-off run's parasitics of each corner and the committed shift
constraints, which hold the scan enables at the group mux selects and the
flops' SE pins only, so every gated flop is timed on its phase.

.. list-table:: Spread of each group's shift clock over its 4,963 flops (ps)
   :header-rows: 1

   * - corner
     - group 0
     - group 1
     - group 2
     - group 3
   * - SS
     - 53.0
     - 42.2
     - 36.9
     - 41.6
   * - FF
     - 34.6
     - 22.9
     - 24.0
     - 24.9

.. list-table:: Worst shift hold slack between and within groups (ps)
   :header-rows: 1

   * - from group to group
     - SS
     - FF
   * - within a group (worst of the four)
     - +35.1
     - +9.2
   * - 0 to 1, 1 to 2, 2 to 3, 3 to 0 (next phase)
     - +7,535.6
     - +7,500.8
   * - 1 to 0, 2 to 1, 3 to 2, 0 to 3 (phase before)
     - +2,559.9
     - +2,508.1
   * - 0 to 2, 2 to 0, 1 to 3, 3 to 1
     - +5,115.5
     - +5,065.4

Group 0's spread at SS rose from 42.6 to 53.0 ps, within the limit with
7 ps to spare. Before routing, the tree stage had estimated 45.9 ps for it,
with the mean arrival of its 2,096 gated flops 5 ps after that of its 2,867
free ones (``layout_gated_1.rst``).

What was not run
----------------

The project's equivalence proof (``make ci-equiv``) on this layout first
ended with no answer, because the checker found no partner for the 51 gate
copies of the scan stage. It now runs on a copy of the netlist in which
each copy's registers hang on its original, after the copy's enable, clock
and test enable are checked, and eqcheck then proved the routed netlist
equal to the RTL (exit 0). DRC ran on sign-off's windows only, as in
release 1.0, and the memories' figures are estimates.
