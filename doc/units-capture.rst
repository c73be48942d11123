Capture units
=============

The capture side turns the sample stream into dump words for the sweep
store. ``cse_ingest`` registers the sample port, runs the PN reference and
the sweep sequence, and selects the reference chips of the current window
from a line of past chips. ``cse_broadcast`` pre-adds the two samples of each
pair and copies the pair, the chips and the window flags to each group of 16
lanes. ``cse_lane_array`` holds LANES lanes, each with a 28-bit complex
accumulator and a dump register, and shifts a finished window out four lanes
a cycle, scaling and saturating the four bins on the way.

The accumulator is split into two 14-bit halves. The low half adds the
pair's term, and the high half adds the low half's carry less the term's
sign one cycle later, so no carry chain is longer than 14 bits. The dump
register takes the high half from its adder, which already holds the last
pair's carry. Pairs outside a window reach the lanes as zeros, so the lanes
have no valid input. The dump chain is clocked only for its load and while
the array reads it out, and it fills with zeros behind a dump.

Pipeline
--------

A pair sampled at edge *e* reaches the lanes in the following stages. The
chips run one stage ahead of the samples, so that each lane can decode its
two chips into registers of its own, and each lane registers its term next
to its accumulator, so that no broadcast wire sits in front of an add.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - edge
     - unit
     - register
   * - *e*
     - ingest
     - sample port
   * - *e* + 1
     - ingest
     - pair, chips of the window, window flags (``cap_*``)
   * - *e* + 2
     - broadcast
     - sum and difference of the two samples, chips for each lane group
   * - *e* + 3
     - broadcast
     - sum, difference and window flags for each lane group
   * - *e* + 3
     - lane
     - sum or difference select and sign
   * - *e* + 4
     - lane
     - signed term and window flags
   * - *e* + 5
     - lane
     - low 14 bits of the accumulator, their carry and the sign
   * - *e* + 6
     - lane
     - high 14 bits of the accumulator

The first dump word of a window is registered on ``dump_*`` at edge *e* + 8,
where *e* sampled the window's last pair, and the window's other words follow
on consecutive cycles. Because a window is at least 63 pairs long and a dump
is at most 32 words, a dump always ends before the next window does.

The chip line holds ceil(512 / LANES) x LANES / 2 + 1 chips, which is at
most 256 + LANES / 2. Lane 2 *j* of window *w* uses the chip of pair
*n* - *w* LANES / 2 - *j* for both samples of pair *n*, and lane 2 *j* + 1
uses the next older chip for sample 0. Since no window starts before pair
512, the line is always full when a window uses it.

Integration
-----------

``capture_active`` falls one cycle after ``capture_done``. The extractor must
set ``store_full`` at the edge that samples ``capture_done``, so that
``store_full`` is high in the cycle where ``capture_active`` has fallen and a
continuous sweep cannot restart on a full store.

``cfg_pn_taps``, ``cfg_pn_seed``, ``cfg_pn_degree``, ``cfg_period``,
``cfg_average``, ``cfg_span`` and ``cfg_scale`` are registered once inside
the units, so a change takes effect one or two cycles later. They must be stable for a whole sweep.

Clock gates
-----------

The banks that hold their value between dumps or between samples run on
gated clocks. Each gate is a ``cse_clock_gate`` instance in the RTL, not one
inferred by synthesis, because an inferred gate arrives in the netlist with
its test enable tied low. An instantiated gate arrives with its test enable
on the unit's ``scan_enable`` input, which ``cse_top`` connects to
``scan_en[0]``. It also keeps its RTL name, so the layout and the chain
testbench can find it and the equivalence checks meet the same cell on both
sides, and its enable stays an RTL expression that the mutant check can
draw from. The layout moves each gate, with its flops and its test enable,
to the scan group of the stripe that its flops stand in. In shift every gate
is open, so every flop shifts. In capture each bank loads through its
functional enable. None of these banks is cleared by the reset, so no gate
enable needs the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 22 10

   * - unit
     - gate
     - bank
     - enable
     - flops
   * - ingest
     - ``u_chip_history_gate``
     - ``chip_history``
     - ``smp_shift``
     - 256
   * - lane, one a lane
     - ``u_dump_gate``
     - ``dump_out``
     - ``dump_load || dump_shift``
     - 56
   * - lane array
     - ``u_shift_out_gate``
     - ``scaled_*``, ``dump_word``, ``dump_beam``, ``dump_data``
     - ``dump_active || scaled_valid``
     - 380

The flop counts are for LANES 16, where the 16 lane gates hold 896 flops
and the capture units 1,532 in all. ``dump_shift`` is the array's
``dump_active``. A span that ends before the last lane leaves data in the
chain, which the next load overwrites in every lane. Between dumps the
dump word holds its last value instead of returning to zeros, so you must
qualify ``dump_data``, ``dump_word`` and ``dump_beam`` with ``dump_valid``.

The following registers stay on the free-running clock:

* the broadcast pipeline, the sample port and the ``cap_*`` registers,
  whose data moves on every pair
* the term and accumulator registers of the lanes, which change on every
  pair of a window
* the configuration copies in the PN generator and the array, which have
  no load enable to take a gate from
* the PN state (11 flops) and the array's window position (13 flops),
  which are too small to pay for a gate

Inter-unit signals
------------------

GROUPS is LANES / 16.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``cap_valid``
     - 1
     - ingest
     - broadcast
     - pair inside a window
   * - ``cap_first``
     - 1
     - ingest
     - broadcast
     - first pair of a window
   * - ``cap_last``
     - 1
     - ingest
     - broadcast
     - last pair of a window
   * - ``cap_pair``
     - 48
     - ingest
     - broadcast
     - sample pair, as on ``smp_data``
   * - ``cap_chips``
     - LANES / 2 + 1
     - ingest
     - broadcast
     - bit *k* is the chip of pair *n* - *w* LANES / 2 - *k*, 1 for -1
   * - ``cap_word``
     - 7
     - ingest
     - broadcast
     - first dump word of the window, *w* LANES / 4
   * - ``cap_beam``
     - 5
     - ingest
     - broadcast
     - beam of the window
   * - ``cap_beam_last``
     - 1
     - ingest
     - broadcast
     - last window of the beam
   * - ``bc_first``
     - GROUPS
     - broadcast
     - lane array
     - ``cap_first``, one copy a group
   * - ``bc_last``
     - GROUPS
     - broadcast
     - lane array
     - ``cap_last``, one copy a group
   * - ``bc_sum_i``, ``bc_sum_q``
     - GROUPS x 13
     - broadcast
     - lane array
     - sample 0 plus sample 1, zero outside a window
   * - ``bc_diff_i``, ``bc_diff_q``
     - GROUPS x 13
     - broadcast
     - lane array
     - sample 0 minus sample 1, zero outside a window
   * - ``bc_chips``
     - GROUPS x 9
     - broadcast
     - lane array
     - ``cap_chips`` bits 8 *g* to 8 *g* + 8 for group *g*, a cycle ahead
       of ``bc_sum_i`` and the flags
   * - ``bc_window_end``
     - 1
     - broadcast
     - lane array
     - ``cap_last``, for the dump control
   * - ``bc_window_word``
     - 7
     - broadcast
     - lane array
     - ``cap_word``
   * - ``bc_window_beam``
     - 5
     - broadcast
     - lane array
     - ``cap_beam``
   * - ``bc_window_beam_last``
     - 1
     - broadcast
     - lane array
     - ``cap_beam_last``
   * - ``dump_beam_end``
     - 1
     - lane array
     - ingest
     - with the last dump word of a beam
