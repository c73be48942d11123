Karaganda-CSE specification
===========================

Karaganda-CSE is the angle-resolved channel-sounder engine of a mmWave
instrument's baseband ASIC. The ASIC carries two identical engines, one for
each receive array, so the engine is one hardened block (level ``cse``, top
module ``cse_top``) with one GDS. It is built in ASAP7 and timed at the SS
corner (0.63 V, 100 C) at 1.35 GHz.

The engine correlates the array's samples against a PN reference for each
of 32 beams, keeps the resulting delay profiles in a sweep store of 16 SRAMs,
and then extracts up to 24 propagation paths from the store, each with a
delay, an angle and a complex amplitude. Configuration and the beam response
table arrive over the chip's register ring. :doc:`interface` gives the
ports, registers and rules that can be seen from outside.

Data flow
---------

A sweep has a capture phase and an extraction phase, which never overlap
because the store holds exactly one sweep.

During the capture, the ingest unit registers the sample pairs, runs the PN
reference, and steps the array through the 32 beams. For each beam the lag
lanes correlate one window of P = AVERAGE x *N* pairs at a time, LANES
consecutive lags a window, and dump their results into the store, one
128-bit word of four bins a cycle. A beam needs ceil(S / LANES) windows,
where S = min(512, 2 *N*) is the delay span. A PN code of *N* chips repeats
every 2 *N* half-chip lags, so a shorter code has a shorter, circular span.

During the extraction, the extractor repeats one estimate-and-cancel
iteration up to MAX_PATHS times:

1. search the whole sweep for the bin with the largest magnitude,
2. stop if that magnitude is below THRESHOLD,
3. estimate the delay offset from the peak and its two neighbours,
4. estimate the angle from the peak beam and its two neighbour beams against
   the response table,
5. estimate the complex amplitude,
6. subtract the path from every beam (the cancel).

It then runs REFINE refinement sweeps. Each visits the paths in order, adds
the path back (the re-add), searches near its old position, estimates it
again and cancels it again. Last, the paths leave on the path stream.

The through-bus is a separate 520-bit pipeline of three register stages
from ``bus_in`` on the west edge to ``bus_out`` on the east edge.

Arithmetic
----------

This section is exact. The reference model and the RTL must agree with it bit
for bit. All divisions round toward zero, and ``>>>`` is an arithmetic shift
(floor).

PN reference
~~~~~~~~~~~~

The reference is a Fibonacci LFSR of degree *m* = PN_DEGREE with an 11-bit
state *s*, of which bits *m* - 1 to 0 are used. Chip *i* is computed from
the state *s*\ :sub:`i`, where *s*\ :sub:`0` = PN_SEED (bits below *m*):

* output bit *o*\ :sub:`i` = *s*\ :sub:`i`\ [0], and chip
  *c*\ [*i*] = +1 if *o*\ :sub:`i` = 0, else -1,
* feedback *f* = parity of (*s*\ :sub:`i` AND PN_TAPS), bits below *m*,
* *s*\ :sub:`i+1` = (*s*\ :sub:`i` >> 1) OR (*f* << (*m* - 1)).

The reference has period *N* = 2\ :sup:`m` - 1 by definition: chip index
*i* is taken modulo *N*, and the state is reloaded with the seed at every
period boundary, so the reference repeats exactly even with taps that are
not maximal. Taps 0x003 (m = 6, 7), 0x01D (8), 0x011 (9), 0x009 (10) and
0x005 (11) give maximal sequences.

Pair *n* of the sweep (see :doc:`interface`, "Capture") is aligned with chip
*n* mod *N*. In half-chip samples, sample *t* = 2 *n* + *p* (*p* = 0 for
sample 0 and 1 for sample 1 of the pair) is aligned with reference
*r*\ [*t*] = *c*\ [floor(*t* / 2) mod *N*], for any integer *t*, negative
ones too.

Correlation
~~~~~~~~~~~

Let *x*\ [*t*] be the complex sample *t* (12-bit I and Q). A window of beam
*b* that starts at pair *n*\ :sub:`w` computes, for each lag *L* = *w* LANES
+ *l* (lane *l*, 0 <= *l* < LANES) with *L* < S:

  acc(*L*) = sum over *t* from 2 *n*\ :sub:`w` to 2 (*n*\ :sub:`w` + P) - 1
  of *x*\ [*t*] *r*\ [*t* - *L*]

for I and Q separately. The accumulators need 28 bits. The stored bin is

  v(*b*, *L*) = clamp(acc(*L*) >>> SCALE, -16383, 16383)

for I and Q separately. The clamp leaves the 16-bit store one bit of
headroom, so a cancel followed by a re-add returns the stored value exactly
unless the store saturates.

Store layout
~~~~~~~~~~~~

Bin *k* of beam *b* holds I in bits 32 (*k* mod 4) + 31 to 32 (*k* mod 4) +
16 and Q in bits 32 (*k* mod 4) + 15 to 32 (*k* mod 4) of word *k* / 4. Word
*w* of beam *b* is in bank (*w* mod 8) + 8 (*b* mod 2) at address
16 (*b* / 2) + *w* / 8. A dump word whose bins are partly at or above S
carries zeros in those bins, and a word wholly at or above S is not written.
No search, interpolation or cancel reads a bin at or above S.

Magnitude
~~~~~~~~~

The magnitude estimate of a complex value (I, Q) is

  M = 2 max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|)

which is at most 98,304 for 16-bit values and so fits 17 bits. The same
formula with 8-bit values gives the table magnitude *r* (at most 384).

Search
~~~~~~

The first-pass search takes the bin with the largest M over every beam
*b* = 0 to 31 and every bin *k* < S. Of equal magnitudes, the lowest beam
wins, and within a beam the lowest bin. The result is the peak (*b*\*,
*k*\*) with magnitude M\*. If M\* < THRESHOLD, the first pass ends and no
path is added.

Neighbours
~~~~~~~~~~

The axis is circular when S = 2 *N* (PN_DEGREE 6, 7 or 8), and bin
arithmetic is then modulo S. Otherwise (S = 512) bins below 0 or above 511
do not exist. Beams below 0 or above 31 never exist, nor do angles outside 0
to 255.

Delay offset
~~~~~~~~~~~~

Let M\ :sub:`-`, M\ :sub:`0` and M\ :sub:`+` be the magnitudes of bins
*k*\* - 1, *k*\* and *k*\* + 1 of beam *b*\*. A value is saturated when
\|I\| >= 16383 or \|Q\| >= 16383.

* If a neighbour bin does not exist, the offset is 0, and the path is
  clipped only if bin *k*\* or its one neighbour is saturated.
* Otherwise, with den = 2 (2 M\ :sub:`0` - M\ :sub:`-` - M\ :sub:`+`): if
  den <= 0 or any of the three bins is saturated, the offset is 0 and the
  path is clipped. Otherwise the offset is
  δ = (M\ :sub:`+` - M\ :sub:`-`) x 64 / den, which lies from -32 to 32
  because M\ :sub:`0` is the largest.

Angle
~~~~~

Let *J* be the existing beams among *b*\* - 1, *b*\* and *b*\* + 1, and
m\ :sub:`j` the magnitude of bin *k*\* of beam *j*. The window is the
existing angles from CENTRE[*b*\*] - 16 to CENTRE[*b*\*] + 15. For each
angle *a* in the window,

  score(*a*) = sum over *j* in *J* of m\ :sub:`j` x r(*j*, *a*)

where r(*j*, *a*) is the table magnitude of beam *j* at angle *a*. The angle
â is the one with the largest score, and of equal scores the lowest angle.

Amplitude
~~~~~~~~~

With (y\ :sub:`I`, y\ :sub:`Q`) the stored value of bin *k*\* of beam *j*
and (R\ :sub:`I`, R\ :sub:`Q`) the table value of beam *j* at angle â,
summed over *j* in *J*:

* num\ :sub:`I` = sum (R\ :sub:`I` y\ :sub:`I` + R\ :sub:`Q` y\ :sub:`Q`),
* num\ :sub:`Q` = sum (R\ :sub:`I` y\ :sub:`Q` - R\ :sub:`Q` y\ :sub:`I`),
* den = sum (R\ :sub:`I`\ :sup:`2` + R\ :sub:`Q`\ :sup:`2`),
* D = den x (128 - \|δ\|).

If D = 0, the amplitude is 0 and the path is clipped. Otherwise
A\ :sub:`I` = sat16(num\ :sub:`I` x 16384 / D) and
A\ :sub:`Q` = sat16(num\ :sub:`Q` x 16384 / D), where sat16 clamps to
-32768 to 32767. The factor 128 / (128 - \|δ\|) undoes the correlation
triangle's loss at the peak bin, so A is the path's amplitude at its true
delay.

Cancel and re-add
~~~~~~~~~~~~~~~~~

The correlation of a path is a triangle two bins wide each side. For a path
(*b*\*, *k*\*, δ, â, A), every beam *j* = 0 to 31 and each *t* from -2 to
2 with an existing bin *k* = *k*\* + *t*:

* weight c = max(0, 128 - \|64 *t* - δ\|),
* P\ :sub:`I` = A\ :sub:`I` R\ :sub:`I` - A\ :sub:`Q` R\ :sub:`Q` and
  P\ :sub:`Q` = A\ :sub:`I` R\ :sub:`Q` + A\ :sub:`Q` R\ :sub:`I`, with R the
  table value of beam *j* at angle â,
* delta = (P c + 8192) >>> 14, for I and Q separately.

A cancel stores sat16(old - delta), and a re-add stores sat16(old + delta),
in bin *k* of beam *j*. Bins with c = 0 keep their value. The bins changed
in one beam are at most four consecutive ones, which lie in two words, or in
three where a circular axis wraps inside them (S = 126, 254 or 510, whose
last word is half full).

Refinement
~~~~~~~~~~

A refinement sweep visits paths 0 to *n* - 1 in order. For path *p* it
re-adds the path as it is stored, then searches the beams *b*\ :sub:`p` - 1
to *b*\ :sub:`p` + 1 that exist and the bins *k*\ :sub:`p` - 4 to
*k*\ :sub:`p` + 4 that exist (modulo S on a circular axis), takes the
largest M with the same order of ties (lowest beam, then lowest bin number),
estimates offset, angle and amplitude as above with no threshold, cancels
the new estimate and stores it as path *p*, marked refined.

Path words carry *k*\*, δ, â, A, the clipped flag of the last estimate and
the refined flag (see :doc:`interface`).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - module
     - job
     - clock
     - size estimate
   * - ``cse_ingest``
     - sample registers, ``cse_pn_gen``, ``cse_sweep_ctrl`` and the beam port
     - clk
     - 3,000 cells
   * - ``cse_broadcast``
     - replicated pipeline of samples and reference chips to the lanes
     - clk
     - 2,500 cells
   * - ``cse_lane_array``
     - LANES ``cse_lane``, dump shift-out
     - clk
     - 550 cells a lane
   * - ``cse_store``
     - 16 ``cse_store_bank``, port muxing, magnitude and local maximum
     - clk
     - 900 cells a bank
   * - ``cse_table``
     - four table SRAMs, ring load, 512-bit read
     - clk
     - 1,000 cells
   * - ``cse_extractor``
     - ``cse_search``, ``cse_interp``, ``cse_angle``, ``cse_amplitude``,
       ``cse_cancel``, ``cse_path_table``, ``cse_path_out`` and the
       iteration sequencer
     - clk
     - 20,000 cells
   * - ``cse_ring_node``, ``cse_ring_bridge``, ``cse_regs``
     - frame forwarding, the ring-to-clk request path and its reply, the
       registers
     - ring_clk, clk
     - 3,000 cells
   * - ``cse_bus_stage``
     - one 520-bit register stage, no reset, no enable
     - clk
     - 520 flops
   * - ``cse_clock_ctrl``
     - test clock divider, shift phase gates, group clock muxes
     - test_clk
     - small
   * - wrappers
     - ``cse_clock_mux``, ``cse_clock_gate``, ``cse_reset_sync``,
       ``cse_sync``, ``cse_sram``
     - all
     - small

LANES is the sizing parameter of ``cse_top``: a multiple of 16 from 16 to
128. Every value works, including those that do not divide 512. It is set
from the first synthesis to come nearest 85,000 cells (see runs/).

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit in the clk domain takes ``clk`` and a synchronous active-low
``rst_n`` from ``cse_reset_sync``. Pulses are one clk cycle long.

Configuration, from ``cse_regs`` (stable during a sweep):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - width
     - meaning
   * - ``cfg_pn_degree``
     - 4
     - *m*
   * - ``cfg_pn_taps``, ``cfg_pn_seed``
     - 11
     - taps and seed
   * - ``cfg_period``
     - 11
     - *N* = 2\ :sup:`m` - 1
   * - ``cfg_span``
     - 10
     - S
   * - ``cfg_circular``
     - 1
     - S = 2 *N*
   * - ``cfg_average``
     - 5
     - 1 to 16
   * - ``cfg_scale``
     - 4
     - SCALE
   * - ``cfg_settle``
     - 16
     - SETTLE
   * - ``cfg_threshold``
     - 17
     - THRESHOLD
   * - ``cfg_max_paths``
     - 5
     - MAX_PATHS
   * - ``cfg_refine``
     - 2
     - REFINE
   * - ``cfg_centre``
     - 32 x 8
     - CENTRE, beam *b* in bits 8 *b* + 7 to 8 *b*
   * - ``sweep_start``
     - 1
     - pulse: start a sweep (CONTROL bit 0 accepted)
   * - ``sweep_continuous``
     - 1
     - CONTROL bit 1

Capture to store: ``dump_valid``, ``dump_beam[4:0]``, ``dump_word[6:0]``
(word index *k* / 4), ``dump_data[127:0]`` (store layout, zeros above S),
and ``capture_done``, a pulse one cycle after the last dump word of beam 31.
``capture_active`` is high from the sweep start to ``capture_done``.

Store ownership: ``store_full`` from the extractor is set by
``capture_done`` and cleared when the last cancel of the extraction has been
written. ``cse_sweep_ctrl`` starts a capture only while ``store_full`` and
``capture_active`` are low.

Table read, from the extractor: ``table_read`` and ``table_angle[7:0]`` in
cycle *t* give ``table_data[511:0]`` (beam *j* at bits 16 *j* + 15 to
16 *j*, I upper byte) in cycle *t* + 2 with ``table_data_valid``. The table
answers every request, one a cycle. ``table_busy`` from the table is high
while a table access is pending, and ``extract_active`` from the extractor
refuses table frames.

Status to ``cse_regs``: ``capture_active``, ``extract_active``,
``paths_waiting``, ``table_busy``, ``path_count[4:0]``, ``sweep_count[7:0]``,
``iter_max[15:0]``.

Memories
--------

All 20 SRAMs are the kit's ``fakeram_256x128``: 16.72 x 84.0 um, one port,
no write mask, pins on one 84-um edge on M4, read data one cycle after the
access. Its Liberty view is typical only, so it carries a 10% derate and
every figure that rests on it is an estimate. The model's output is
undefined in a cycle without ``ce_in``, so every unit uses the read data only
in the cycle after its own access.

``cse_sram`` gives each macro its own test-enabled clock gate, enabled only
in a cycle with an access. The Liberty view charges about 1.3 pJ on every
clock edge, so a free-running SRAM clock would more than double the macro
power. ``ce_in`` is forced low while the scan enable is high.

With the store layout above, the search reads 32 consecutive bins of one
beam from the eight banks of one parity at one address, so a full sweep is
512 reads. Each bank reduces its 128-bit read to a 17-bit magnitude and a
2-bit position before anything leaves its channel.

Iteration budget
----------------

An iteration must take at most 800 clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - first pass
     - refinement
   * - search (512 reads, pipeline)
     - 524
     - 24
   * - re-add (32 beams, up to three words)
     -
     - 72
   * - neighbour and adjacent-beam reads
     - 15
     - 15
   * - offset division
     - 12
     - 12
   * - angle search, 32 angles
     - 40
     - 40
   * - amplitude division
     - 30
     - 30
   * - cancel (32 beams, up to three words)
     - 72
     - 72
   * - total
     - 693
     - 265

ITER_MAX reports the longest iteration of the last extraction, counted from
the cycle its search starts to the cycle its last cancel word is written.
The testbench prints it as ``FIGURE iteration_cycles N``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 15 20

   * - clock
     - source
     - period
     - modes
     - uncertainty setup / hold
   * - ``clk``
     - port
     - 0.7407 ns
     - func
     - 25 / 10 ps
   * - ``ring_clk``
     - port, asynchronous
     - 8.0 ns
     - func
     - 25 / 10 ps
   * - ``test_clk``
     - port
     - 2.5 ns
     - func, shift
     - 25 / 10 ps in func, 250 / 10 ps in shift
   * - ``shift_clk0`` to ``shift_clk3``
     - test_clk through the phase gates
     - 10.0 ns
     - shift
     - 250 / 10 ps

The divider is a two-bit counter on ``test_clk``, cleared asynchronously
and held at zero while ``test_mode`` is low, so that group 0 takes the first
``test_clk`` pulse even when ``test_clk`` has never run. Phase *g* is
``test_clk`` through a clock gate enabled in counter state *g*, so each phase
is one ``test_clk`` pulse every 10 ns, 2.5 ns after the previous phase. All
four are low while ``test_clk`` is stopped low.

Each scan group has one clock mux at the root of its tree, passing its shift
phase while ``scan_en[g]`` is high and ``clk`` otherwise. The ring-domain
flops have a second mux, selected by the static ``test_mode``, between
``ring_clk`` and a branch of their group's tree. In the RTL, every clk-domain
register, clock gate and ring mux hangs on group 0's mux and group 0's scan
enable. The layout moves each of them to the group of the stripe it stands
in, which leaves the function unchanged because the four muxes all pass
``clk`` in functional use.

Scan
----

Scan is full scan on ``SDFH`` flops (QN only, so the chains invert) with
test-enabled clock gates. The flops form four groups, each a vertical stripe
of the core with boundaries set so that the group flop counts are within 5%
of each other. The SRAMs and the ring-domain flops join the group of their
stripe. The two divider flops on ``test_clk`` are not scanned because they
make the shift clocks. Chains never cross a group, so no lockup latch is
needed. There are 48 chains, 12 a group, none longer than 450 flops.

Each group's stripe is cut into 12 columns of equal flop count, one a
chain. A chain runs down the west half of its column and back up the east
half, so that its first and last flops stand below the north edge, where its
``scan_in`` and ``scan_out`` ports are placed above them. No chain begins or
ends on a register of a clock-domain crossing (a synchronizer stage or a
bridge request, answer or slot register, or any register on the ring
clock), because the scan port would then
see the crossing with no qualifier.

In functional use the chip's test controller holds ``scan_in`` and the scan
enables low and does not read ``scan_out``. In capture the scan enables are
low, so ``scan_in`` is not loaded and ``scan_out`` shows the last flop of its
chain, which the tester reads only after the next shift edge. Neither port
carries data on ``clk``. They are still timed in the functional mode as
ports of clk-domain logic at the chip top, with half of the cycle (370 ps)
outside, so that every path through them stays constrained. The
head and tail flops next to the ports are what lets the paths meet this
budget.

Clock gating
------------

Every register bank that holds its value for more than a few cycles is
clocked through its own test-enabled clock gate, ``cse_clock_gate`` around
the kit's ``ICGx1``. The gate's enable is the bank's load enable, with the
unit's synchronous reset added wherever the reset clears the bank, and its
test enable is the scan enable. In functional use and in capture a bank is
clocked only in a cycle that loads it. In shift every gate passes its group's
phase, so every flop shifts.

The gates are instantiated in the RTL, one for each bank, named
``u_BANK_gate`` with the output ``BANK_clk``, rather than inferred by
synthesis from the enables. An instantiated gate arrives in the netlist with
its test enable on the unit's ``scan_enable`` input, keeps its name for the
layout and the chain testbench, and is the same kit cell on both sides of
the equivalence checks. A gated clock drives flip-flops only: no SRAM, latch,
mux or second gate.

Banks are gated where they have about 16 flops or more. Each gate opens on
the load enable of its own bank, the OR of every request that loads it,
which the RTL already had for most banks. An enable that stood for a
whole unit's idle time would miss some of the unit's users (the store's
cancel read-modify-write, the angle search's table reads, path words that
outlive their extraction), so none is used. A few enables are added where
a pipeline runs without a load condition: ``extract_active`` for the
extractor's search tree, angle score, amplitude products and cancel
pipeline, the dump state for the lanes' dump chain and the array's output
stages, and two cycles after a search or cancel line for a store channel's
magnitude and delta stages. These registers stay on
``clk`` with no gate:

- the through-bus stages and the broadcast pipeline, whose data moves every
  cycle
- the lane accumulators and sample registers, which load while a sample is
  valid
- the sweep controller's window registers, whose enable carries
  ``beam_ready`` (the worst setup path of release 1.0)
- the search's running maximum, loaded on its 18-bit compare
- the ring-domain flops and every synchronizer

A gate's clock reaches it one stage of the tree earlier than its flops, so
its enable has less than a cycle. Enables come from a register or a shallow
decode. Where a bank's load condition is deep (a wide compare, a zero test
or the ``path_ready`` port), the gate opens on a shallower condition that
contains it, and the registers keep the full condition.

In the RTL every gate hangs on group 0's clock like every other register. The
layout's scan stage moves each gate and its flops to the group of the stripe
that the flops stand in, and gives a gate whose flops straddle a group
boundary one copy in each group, so a gate and all of its flops always share
one group, one phase and one scan enable. Each gate is then placed at the
centre of its flops. The tree builder builds a sub-tree below each gate and
balances the gated branches against the free ones (the ungated registers).
It does not hold the gates at one depth: they stand 5 to 11 stages below
the group mux. Balance is judged by insertion delay instead. A gate whose
registers see over 50 ps of slew at SS is sized up, and the tree stage
reports, before routing, the spread of each group and the mean arrival of
its gated and free flops, which must stay within 60 ps at SS and FF.

The static timer passes no rising edge through a gate whose enable or test
enable is held at 1. The shift constraints therefore hold the scan enables at
1 at the group mux selects and at the flops' ``SE`` pins only, and leave the
gates' test enables to follow the ``scan_en`` ports, so that every gated flop
stays in shift timing and in the spread and hold script. That script also
fails when its count of flops in a group differs from the stitched chain
list.

RTL freeze
----------

The RTL is frozen at LANES 16. The outline that 62% utilization gave on the
first full pass is fixed: die 334.80 x 224.64 um, core 330.48 x 220.32 um
(72,811 um2), 1.5:1 with west and east the short edges. Later RTL changes
need a reason from a report, a review or a failing test.

Derivative at 64 lanes
----------------------

The derivative ``cse64`` is the same engine at LANES 64, the planned lane
count, hardened as a second block beside ``cse``. Its top ``cse64_top``
instantiates ``cse_top`` as ``u_core`` with LANES 64 and 72 scan chains, so
every instance name of the derivative begins with ``u_core.`` and every view
is named after ``cse64_top``. Clocks, modes, port names, budgets and edges are
those of ``cse``. Only the scan ports widen, to 72 ``scan_in`` and
``scan_out``.

A beam at the full 512-bin span takes 8 PN periods, against 32 in ``cse``.
In the workload (PN degree 7, S = 254, one period lost at each beam change)
a beam takes ceil(S / LANES) + 1 periods of 127 cycles, 5 at LANES 64 and
17 at LANES 16, so one sweep is captured in about 15.4 us against 51.6 us.
The testbench prints this time as ``sweep_capture_ns``, counted from the
first edge that samples ``beam_valid`` high for beam 0 to the edge that
samples the last pair of beam 31.

The block's own files give everything that differs: the wrapper sets the
parameters inside the RTL, ``blocks/cse64.mk`` names the top, file list,
configuration and testbench include folder, and ``blocks/cse64.tcl`` gives
the layout's wrapper prefix and the lane groups that stand in the middle
channel. No make variable carries LANES or the chain count.

Scan
~~~~

There are 72 chains, 18 a group, chains 18g to 18g + 17 on group g's phase.
At 27,195 scan flops a group holds 6,799 flops and a chain at most 378, under
the limit of 450 and the aim of 400. The stripes are cut as in ``cse``. Group
0's stripe is the narrowest (about 49 um), because the lanes pack the west of
the core.

Floorplan
~~~~~~~~~

The outline that 62% utilization gave on the first full pass is fixed: die
351.216 x 235.440 um (82,690 um2), core 346.896 x 231.120 um (80,175 um2),
1.5:1 with west and east the short edges. The routed first pass filled it to
62.0%.

The topology of ``cse`` is kept: the memory rows against the north and south
edges, the tables and extractor in the east, through-bus stages 1 and 3 in
6 um strips along the west and east edges and stage 2 at mid-width in the
middle channel. The sizes follow from the first synthesis (102,680 cells,
16,220 um2 of standard cells, 27,195 flops) with the rules of ``cse``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Scan growth
     - SDFH against DFFHQN area for every flop
     - 1,983 um2
   * - Core area asked for
     - ((16,220 + 1,983) x 1.14 + 28,090) / 0.62
     - 78,775 um2
   * - Core
     - 1.5:1, height rounded up to whole 2.16 um rows
     - 346.896 x 231.120 um (80,175 um2)
   * - Die
     - core plus a 2.16 um margin on each side
     - 351.216 x 235.440 um
   * - Middle channel
     - core height less two 84 um memory rows
     - 63.12 um
   * - West strip
     - ingest, broadcast and lane groups 3 and 2 (3,426 um2) x 1.14 / 0.55 / core height
     - 30.73 um
   * - East strip
     - extractor (4,216 um2) x 1.14 / 0.55 / core height
     - 38.00 um
   * - Pin channel
     - what is left of the width, over five pairs
     - 22.19 um
   * - Lane region in the channel
     - lane groups 1 and 0, their replicas and the dump logic (3,432 um2) x 1.14 / 0.55 / 61.0 um of channel inside the halos
     - 116.6 um long
   * - Ingest band
     - ingest without its sweep controller (227 um2) x 1.14 / 0.55 / 23.6 um of strip
     - 19.9 um tall at mid-height

The lanes form four groups of 16, each with its own broadcast replica (13
bits a sample word and 9 chips of each replica register belong to one
group). Groups 3 and 2 stand in the west strip above and below the ingest
band, and groups 1 and 0 continue east into the west end of the middle
channel, in dump-chain order. Every hop of the dump chain is then local, and
the dump bus leaves group 0 already in the channel. The ingest stays at
mid-height beside the sample pins, while its sweep controller is left free
in the strip, near the beam port on the south edge. The ring node, bridge and registers move
east of the middle bus stage, where neither the broadcast nor the dumps
cross them, and the path table and dividers keep the east third of the
channel. The bumps lie on the same 50 um grid, laid over the new outline.
