Power at the peak, release 1.0 (power_peak_1)
=============================================

Release 1.0 took power and IR over the whole of each power run. The
functional run loads the table over the ring for its first 68.6 us, and the
shift run clocks the engine for 2.2 us before it shifts, so neither figure
was taken at the peak that the specification defines. The power run of
each mode is now windowed on the bench's own figures (``[power]`` from_ns
and to_ns in ``signoff/cse.toml``): ``capture_start_ns`` to
``capture_end_ns`` of the workload, which is full-rate correlation, and
``shift_start_ns`` to ``shift_end_ns`` of the shift run.

The release 1.0 layout was rebuilt with ``make gds THREADS=8`` from an empty
build folder at commit 2824be6, whose RTL, constraints and flow are those
of release 1.0 (commit 12b887c). Power and IR were then run with
``signoff run signoff/cse.toml --only power,ir`` in each mode with the
windows of commit 4ba1a1f. Both checks passed in both modes.

.. code-block:: text

   func   note: activity is counted from 68619.1 to 231350 ns of the run's 238370
   shift  note: activity is counted from 2220.4 to 6221.2 ns of the run's 8809.7

.. list-table::
   :header-rows: 1

   * - figure
     - func, whole run (1.0)
     - func, peak
     - shift, whole run (1.0)
     - shift, peak
   * - total power (mW)
     - 128.0
     - 129.4
     - 103.1
     - 81.5
   * - memories (mW)
     - 63.5
     - 63.5
     -
     - 68.0
   * - outside the memories (mW)
     - 64.5
     - 65.9
     -
     - 13.5
   * - sequential / clock tree / combinational (mW)
     -
     - 36.1 / 16.5 / 13.2
     -
     - 5.8 / 1.3 / 6.4
   * - IR drop VDD / VSS
     - 1.76% / 1.93%
     - 1.76% / 1.93%
     - 1.12% / 1.24%
     - 0.57% / 0.65%

The functional peak is 1.4 mW above the whole-run average, and its IR drop
is unchanged at the precision reported. The shift peak is lower than the
whole-run average, because the 2.2 us of functional clocking before the
shift draws more than the shifting itself. The release 1.0 IR claims stand,
with this run as their evidence at the peak. Every figure rests on the
memories' typical-only model, and every memory is counted at 3 mW, so all
are estimates.

Power outside the memories at the functional peak by unit
(``scripts/power_units.py``, instances of the functional run's
``power/instances.tsv``, repair buffers counted with the cell that drives
them, clock tree buffers on their own row):

.. code-block:: text

   unit                               mW   flops   gated   share  gates
   clock tree                      16.51       0       0    0.0%      0
   u_store.g_channel                7.13    4360       0    0.0%      0
   u_bus_stage1                     5.35     520       0    0.0%      0
   u_lanes.g_lane                   5.29    2376       0    0.0%      0
   u_bus_stage2                     5.13     520       0    0.0%      0
   other buffers                    4.52       0       0    0.0%      0
   u_store.g_bank                   4.11    2592       0    0.0%      0
   u_extractor.u_path_table         2.83    1752       0    0.0%      0
   u_bus_stage3                     2.67     520       0    0.0%      0
   u_extractor.u_cancel             2.37    1456       0    0.0%      0
   u_ingest                         1.37     519       0    0.0%      0
   u_extractor.u_angle              1.32     828       0    0.0%      0
   u_table                          1.29     803       0    0.0%      0
   u_extractor.u_amplitude          0.87     533       0    0.0%      0
   u_regs                           0.84     508       0    0.0%      0
   u_extractor.u_search             0.81     488       0    0.0%      0
   u_broadcast                      0.73     144       0    0.0%      0
   u_lanes                          0.71     430       0    0.0%      0
   u_store                          0.66     375       0    0.0%      0
   u_extractor.u_interp             0.64     402       0    0.0%      0
   u_extractor                      0.29     165       0    0.0%      0
   u_ring_node                      0.28     466       0    0.0%      0
   u_extractor.u_path_out           0.12      75       0    0.0%      0
   u_clock_ctrl                     0.02       2       0    0.0%      0
   u_reset_sync                     0.00       2       0    0.0%      0
   u_ring_reset_sync                0.00       2       0    0.0%      0
   outside the memories            65.87   19838       0    0.0%
   memories                         3.52

The three through-bus stages (13.2 mW) and the clock tree (16.5 mW) are
nearly half of it. No flop is gated in release 1.0: its 24 clock gates clock
the 20 memories and make the four shift phases.
