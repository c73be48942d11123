Karaganda-CSE verification
==========================

The engine is verified at its ports by one self-checking testbench,
``cse_tb``, written from :doc:`interface` and :doc:`specification` alone. A
reference model in SystemVerilog watches the same ports as the bench and
predicts every path word, every ring word and every register value. Any
difference ends the run with ``BENCH FAIL`` and an error, and a run that
finishes cleanly prints ``BENCH PASS`` as its last line. A watchdog ends a
run that hangs.

Blocks
------

The same benches serve every block. Each block has a small include file,
``cse_block.svh``, in a folder of its own under ``tb/blocks``, which names the
block's top, the path of the engine inside it, LANES and the scan chain
count, and with it the width of ``scan_in`` and ``scan_out``. The block's
design description (``bench.inc``) and its make file (``BLOCK_BENCH_INC``)
both name the folder, so the sign-off bench and every make target compile
the benches against the block you pick with ``BLOCK``. The engine bench
fails unless LANES reads the block's value.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 10 10 20

   * - block
     - top
     - include folder
     - LANES
     - chains
     - engine in the top
   * - ``cse``
     - ``cse_top``
     - ``tb/blocks/cse``
     - 16
     - 48
     - ``dut``
   * - ``cse64``
     - ``cse64_top``
     - ``tb/blocks/cse64``
     - 64
     - 72
     - ``dut.u_core``

Group *g* holds chains *g* C/4 to (*g* + 1) C/4 - 1 of a block with C
chains: 12 a group at ``cse`` and 18 at ``cse64``.

Reference model
---------------

The model (``tb/cse_model_pkg.sv``) follows the section "Arithmetic" of the
specification bit for bit. It is behavioural: the store and the response
table are arrays, and nothing inside it is cycle-accurate. Only the
numbering that can be seen at the ports is exact, which is all the
arithmetic depends on.

The bench feeds the model from the ports at every ``clk`` edge. The sweep
begins at the first edge with ``beam_valid`` high for beam 0, every pair
sampled with ``smp_valid`` high from that edge on gets the next number, and
the first window of each beam is found from its handshake edge, SETTLE, the
PN period and pair 512 as "Capture" states. When the last window of beam 31
has been sampled, the model correlates the stored pairs, clamps the bins and
keeps the raw store of the sweep. The extraction (search, offset, angle,
amplitude, cancel, refinement and word order) is run when the sweep's first
path word appears, with the table as it stood 200 ns earlier, because the
table cannot change during an extraction and writes take effect in order.

The ring side of the model predicts each returned word: served frames pass
unchanged, other nodes' frames lose one hop, and frames for this node come
back served, accepted or not as the rules say, with a read's data replaced
by the register value. The register file, TABLE_ADDR, the partly collected
table word and the table itself follow the accepted frames.

Where the outcome of an access depends on the exact cycle at which the
request reaches the clk domain, the model keeps each condition (sweep under
way, capture, store full, extraction, path words waiting, clk reset) as a
list of changes, each with the window in which it can happen. A frame whose
time on the ring overlaps such a window may be accepted or refused, and the
model then follows the outcome it sees. Every access that a run means to be
refused or accepted is checked to fall outside these windows, so that its
outcome is predicted and checked exactly.

Stimulus
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - what the bench drives or checks
   * - ``clk``, ``ring_clk``, ``test_clk``
     - 0.7407 ns (or ``+period_ns``), 8.0 ns and 2.5 ns, the test clock
       only in the shift run
   * - ``smp_valid``, ``smp_data``
     - a channel of a few paths with fractional delays, gains taken from the
       loaded beam pattern at each path's angle, and noise of a few LSB, all
       drawn from ``+seed``; valid every cycle or a set share of cycles
   * - ``beam_ready``
     - ready after a programmable delay a beam, or high ahead of the request
   * - ``path_ready``
     - always high, random, or held low until a set time
   * - ``bus_in``, ``bus_out``
     - new random data every cycle (about half the bits toggle); ``bus_out``
       must equal ``bus_in`` of three cycles earlier
   * - ``ring_*``
     - a ring master that sends frames back to back or one at a time, with
       random bits 22:8, and checks each returned word at exactly 8 edges

The beam pattern is generated in the bench. Beam *b* has a sinc-like lobe
centred on angle 8 *b* + 4 (the reset CENTRE value), 11 angles to the
first null, a small ripple and a phase that turns across the array,
quantized to 8-bit I and Q. Paths at a lobe's centre angle are cancelled
cleanly, so the runs that count reported paths place their paths there.

Runs
----

Each run is one ``+test`` value. Sign-off runs the first twelve in the
simulator that it uses, and they take longer together than its 40-second
aim (see "Run times" below). Sign-off takes at most twelve runs, so
``table_reset`` and ``test_clk_idle`` run only in ``make sim`` and ``make
sim-verilator``. Neither fits the gate-level runs either. ``test_clk_idle``
expects ``bus_out`` on group 0's phase, which holds in the RTL only, since
the layout moves the through-bus stages into the groups of their stripes,
and ``table_reset`` took over 20 minutes a start on the routed netlist of
``cse64``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Three continuous sweeps (degree 7) of a six-path channel with
       samples every cycle, the bus toggling and ``path_ready`` high. Every
       path word is exact. ITER_MAX is read during and after the sweeps, must
       repeat the previous extraction's figure and must lie from 1 to 800.
       Prints ``FIGURE iteration_cycles``,
       ``capture_start_ns``, ``capture_end_ns``, ``cycles`` and
       ``sweep_capture_ns``, the time from the start of the second sweep to
       the end of its last window.
     - iteration budget, power window, sweep time
   * - ``func_peak``
     - One degree-9 sweep (S = 512) with every beam ready ahead of its
       request, SETTLE 0, a pair on every cycle and the bus toggling. 512
       is a multiple of LANES at 16 and 64, so every lane integrates a lag
       below the span in every window, and the run fails at a LANES that
       does not divide it. Four paths at lobe centres lie under noise of
       plus or minus 1,000 LSB, so the samples use most of their 12 bits.
       Every path word is exact, every channel path is reported once, the
       first window of each beam starts exactly one PN period after the
       last window of the beam before, and a pair is sampled on every
       cycle from the first window of beam 0 to the last of beam 31, which
       the run prints as ``FIGURE peak_start_ns`` and ``peak_end_ns``.
     - functional peak, power window
   * - ``shift_power``
     - ``clk`` stopped low, ``test_mode`` and every ``scan_en`` high,
       ``test_clk`` running and ``scan_in`` random for 4 us. With the
       scan enables low and ``clk`` still stopped, words arrive on
       ``ring_in`` at 12 ``ring_clk`` edges, and ``ring_out`` must not
       move, because the ring flops run on ``clk`` in test mode. Then two
       ``test_clk`` edges with ``test_mode`` low clear the divider, and
       group 0 shifts alone for 24 ``test_clk`` edges while ``bus_in``
       changes: an output may change only after edges 1, 5, 9 and so on,
       the pulses of phase 0. Then functional mode, both resets, and reads
       of ID, LANES and the reset values, and a CENTRE write read back.
     - shift peak, R1 order of enables and clocks, divider start, ring
       clock in test mode
   * - ``wrap``
     - Degrees 6, 7 and 8 (S = 126, 254, 510), each with a path within two
       bins of the wrap and one at bin 1. Exact against the model, and every
       channel path is reported exactly once within a bin and a few angles,
       with no two paths sharing beam and bin. The degree-6 sweep has its
       path at 124.6 bins, whose cancel wraps over three words.
     - R2, cancel over three words
   * - ``edges``
     - Degree 9 (S = 512): paths at bin 0 in beam 0 and bin 511 in beam 31,
       two peaks that saturate the store, one at each sign, and at least one
       path must be clipped. Then a degree-6
       sweep with two paths that must stop at the threshold well under a
       MAX_PATHS of 24.
     - R4
   * - ``table``
     - An idle table load, then a sweep (degree 8, REFINE 3) whose first
       pass must end at MAX_PATHS 24 under a threshold of 60, so that
       every path table entry is written, and during whose extraction a
       full load is sent back to back. Frames
       surely inside the extraction must come back not accepted (at least
       100 must), the rest follow the model. The whole table is read back,
       loaded again while idle and read back again. STATUS is read in the
       capture and the extraction, and ITER_MAX after.
     - R5
   * - ``beam_delays``
     - A different ``beam_ready`` delay for every beam (0 to 60 cycles, one
       beam ready ahead of its request), SETTLE 5 and valid on 85% of the
       cycles. Exact against the model, and every path within a bin of its
       delay.
     - R6
   * - ``full_scale``
     - Two overlapping paths near full scale two bins apart and a weaker
       one, with two refinement sweeps. Exact against the model.
     - M3
   * - ``requests``
     - Served frames unchanged, hop counts 1, 5, 63 and 7 decremented,
       unmapped addresses and out-of-range writes refused, a write to ID
       leaving it unchanged. A configuration write, a CENTRE write and a
       start during a capture are refused, CONTROL bit 0 clear is accepted.
       ``path_ready`` is held low across the next capture, which must run
       while the first sweep's words wait. Samples arrive while no capture
       runs and on 70% of the cycles during one.
     - "Where requests meet"
   * - ``resets``
     - ``rst_n`` alone during a capture with frames streaming (frames
       come back served and not accepted, valid outputs low, registers at their
       reset values, the table kept), in beam 2 of a capture that averages
       over 16 periods, the only one in any run with AVERAGE above 1;
       ``ring_rst_n`` alone during a capture with frames streaming
       (frames inside never leave, the sweep goes on exact), and each
       reset alone and both together at 8 ring cycles. An access follows
       each reset in the first cycle after it ends. Last, in test mode with
       the scan enables low, ``rst_n`` low across a single clk edge must
       reset the clk domain: a CENTRE value, THRESHOLD and ITER_MAX read
       back at their reset values in functional mode.
     - Resets, M4, test mode
   * - ``reset_offsets``
     - ``rst_n`` asserted at each of 96 clk cycles after the last frame of
       a table word, and ``ring_rst_n`` at each of 12 ring cycles after a
       CENTRE write. A write seen accepted must have taken effect, any other
       leaves the old or the new value, and sending the frames again as
       "Resets" tells must leave the new value.
     - Resets, M4
   * - ``table_reset``
     - Three table loads back to back from address 0, each met by ``rst_n``
       low for 8 ring cycles after a few hundred to a few thousand frames.
       The master learns of the reset only from the first refused frame and
       stops 8, 0 or 16 ring edges after it leaves the engine, then applies
       the recovery of "Resets" and reads all 4,096 words back, which must
       all be right. A pipelined readback met by the same reset must return
       no accepted read with a wrong word.
     - Resets, table load
   * - ``test_clk_idle``
     - Power-up with ``test_clk`` never toggled, then ``test_mode`` high
       with every clock stopped, one ``rst_n`` clk edge and 24 ``test_clk``
       pulses with ``scan_en`` at 0xF. ``bus_out`` must move only after
       pulses 1, 5, 9 and so on, with group 0. Only a four-state run starts
       the divider unknown, so a divider without its clear fails here only
       in the project's simulator.
     - Shift phases
   * - ``refinement``
     - Two degree-6 sweeps of the same noise-free samples, whose first pass
       ends at MAX_PATHS, with REFINE 0 and then 1. ITER_MAX is read over
       each extraction and must hold the figure of the one before (0 after
       the reset), and both sweeps must give the same figure. In a third
       sweep CENTRE[15] lies over beam 10's lobe, so the cancel of path 1
       leaves a value around bin 58 in beams 9 to 11 that is larger than
       path 0 at bin 66, just below path 0's refinement window. Path 0 must
       stay at bin 66, and the model must count a search that a bin 5 to 8
       bins away would have won. A fourth sweep is the mirror image, with
       path 1 at bin 74 and its leftover above the window, in the same
       32-bin read as the window's top, and the model must count a search
       that a bin above the window would have won. In a fifth, two peaks at
       bin 50 in beams 0 and 31 saturate alike. The first pass takes beam 0
       and stops at MAX_PATHS 1, and the refined path must stay in beam 0,
       whose window has no beam below it.
     - ITER_MAX, refinement window

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it runs
   * - ``make sim``
     - every run in the project's simulator, four states
   * - ``make sim-verilator``
     - every run in the simulator that sign-off uses, with the time of each
   * - ``make sim-lanes80``
     - every run with LANES at 80 (top ``cse_tb_lanes80``, in the project's simulator), which does not
       divide 512. The bench reads LANES over the ring and fails unless it
       reads 80 (R3).
   * - ``make sim-random``
     - every run from random start states of the engine, in both simulators,
       for seeds 1 and 2
   * - ``make sim-xcheck``
     - ``cse_xcheck_tb``, a short four-state run that fails if
       ``beam_valid``, ``path_valid``, ``ring_out_valid`` (or the data
       beside a high valid) or the ``scan_out`` bit of any chain is unknown
       after the resets end, and if the node or the beam port does not
       answer
   * - ``make sim-peak-activity``
     - ``func_peak`` with a value change dump of the bench clock and every
       lane's ``term_i`` and ``term_q``; ``scripts/lane_activity.py`` gives
       each lane's toggles a bit and cycle inside the run's bracket and fails
       when a lane is under 0.45 (``ACTIVITY_LIMIT``), when the dump holds
       another number of lanes than LANES, or when the run did not pass
   * - ``make sim-peak-activity-negative``
     - the same script on the same dump over 2 us that start 500 ns after
       the bracket, while the extraction runs; passes only if every lane
       fails
   * - ``make sim-chains-table``
     - the chain bench on the block's RTL with a length table of
       ``tests/cases``, which shows the bench's checks of its inputs without
       a layout
   * - ``make sim-units``
     - every unit testbench in ``tests/unit`` with its seeds, parameters
       and handshake rates, in the project's simulator, four states

Each target prints a line ``N passed, M failed`` and fails if any run fails.
The SRAM model in ``tb/models/fakeram_256x128.sv`` replaces the whole word
on a write and returns unknown data after an edge without ``ce_in``. The
kit's standard-cell models are read from the kit at run time.

All of these take ``BLOCK`` and keep their logs in ``build/BLOCK/sim``.
``make sim-lanes80`` leaves ``func_peak`` out. ``tests/run_check_cases.sh``
runs ``make sim-xcheck`` on a copy of ``cse64_top`` whose chain 71 drives
an unknown ``scan_out`` (``tests/cases/xcheck_scan_out_x``), which must fail.

Figures of both blocks
~~~~~~~~~~~~~~~~~~~~~~

The bench runs of the two blocks in the simulator that sign-off uses, on
this machine beside other work, gave the figures below. The workload's
stimulus is the same at both blocks; only LANES and the chain count differ.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``cse``
     - ``cse64``
     - limit
   * - ``iteration_cycles``
     - 448
     - 448
     - 800
   * - ``capture_start_ns`` to ``capture_end_ns``
     - 68,619.1 to 231,349.5
     - 68,619.1 to 123,102.3
     -
   * - ``sweep_capture_ns``
     - 51,501.0
     - 15,412.7
     - 18,000 at ``cse64``
   * - ``peak_start_ns`` to ``peak_end_ns``
     - 69,471.6 to 468,408.5
     - 69,471.6 to 177,997.0
     -
   * - lane term toggles a bit and cycle in the bracket
     - 0.499 to 0.500
     - 0.499 to 0.501
     - 0.45 or more
   * - cycles of the bracket, each with a pair
     - 539,105
     - 146,657
     -
   * - run time of ``func_peak``
     - 14.0 s
     - 10.0 s
     -
   * - run time of all twelve runs
     - 105.7 s
     - 98.9 s
     - 40 s aimed at

``make sim`` gave the same figures in the project's simulator, where the
twelve runs took 68 s at ``cse`` and 61 s at ``cse64``, compiles included
(``func_peak`` 9.4 s and 5.2 s).

Run times
~~~~~~~~~

Sign-off only notes a bench whose runs take over 40 s together, because
gate-level runs and mutants repeat them. In ``signoff run signoff/cse.toml
--only design,bench`` the eleven runs took 73 s before the peak run was
added and the twelve 70 s after, on a machine shared with other work, so
the two times do not compare closely. ``func_peak`` is a full degree-9
sweep, 14 s at ``cse``. No shorter span lets every lane integrate in every
window at both 16 and 64 lanes, because 2 *N* is never a multiple of 16.
When these times were taken, ``signoff/cse64.toml`` named a bump file that
did not exist yet, so ``cse64``'s bench was run with ``make sim-verilator
BLOCK=cse64``. The file exists now, and sign-off's bench check runs the
twelve runs at ``cse64`` too (17 of 17 items in ``runs/cse64_signoff_2.rst``,
62 s).

The run's own checks were each seen to fail: at LANES 80 the span check
(``make sim-lanes80`` therefore leaves the run out), with SETTLE 600 the
period check (beam 1 started 1,022 pairs after beam 0's windows), and with
samples on 99% of the cycles the pair check (146,657 pairs in 148,156
cycles), the last two in scratch copies of the bench at ``cse64``.

Limits of the lane activity check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's term register is the sample sum or difference of its pair,
inverted when its chip is -1. Outside a window the sum is 0 but the chips
still step with every pair, so the term register toggles at about 0.5 in
the one PN period between two beams as well: 0.507 to 0.512 from 81,600 to
81,950 ns at ``cse``, between beams 0 and 1. The check therefore shows that
every lane is fed a changing term through the bracket, and the run's own
checks (exact path words, one period between beams and a pair on every
cycle) show that the windows integrate. The check fails where no pair
arrives, as after the capture.

``make sim-units`` compiles each unit testbench with the RTL, the kit's cell
models and ``tb/models/fakeram_256x128.v``. The lane testbench runs with
seeds 1 and 2, and the store bank testbench for banks 11 and 0. The lane
array testbench runs at LANES 64 and 16, each once with its default
handshakes and once with samples on 60% and ``beam_ready`` on 50% of the
cycles. Before the extractor testbench, ``cse_extractor_model.py`` writes
40 cases with seed 1 (see :doc:`units-extract`). The clock control
testbench runs once more with ``test_clk`` idle since power-up. Every other
testbench runs once, which makes 21 runs. A run passes only when the
simulator exits 0 and the last line of its log is the testbench's own pass line, so a missing
testbench or a compile error fails. A testbench in ``tests/unit`` that no
run names also counts as a failure. The logs are kept in
``build/sim/units/``. You can pick runs by name with ``UNIT_TESTS``, and
``UNIT_RTL`` puts changed copies of RTL files in place of the ``rtl/`` files
of the same name. With the word gate enable of ``cse_store_bank.sv`` tied to
1 in such a copy, both store bank runs fail. ``make signoff`` runs
``make sim-units`` after ``make sim-xcheck``.

Readings the bench makes
------------------------

A few points are not fixed by the interface, and the bench takes the
reading below. It never fails a design for the choices that these leave
open.

* The path word carries no beam. The check that no two paths share beam
  and bin uses the model's beam of each word, which is exact because the
  words are compared bit for bit.
* An extraction is taken to run until at most 100 clk cycles before its
  first path word appears. From then until the last word is taken, table
  frames may be accepted or refused.
* A write to a read-only register may be accepted or refused, and must not
  change the register.
* The request for the next beam is taken to come within 32 clk cycles of
  the last pair of a beam, where the interface says only that it follows
  that pair. A request that never comes then fails the run at once rather
  than at the sweep's time limit.
* STATUS bit 3 is checked only while no table word is partly collected, and
  bits 23:16 only when every started sweep has delivered its words.
* ITER_MAX is taken to change only when an extraction ends, within the 100
  clk cycles before its first path word, or for a sweep without paths at any
  time from its capture end until the model retires it. A read that may have
  reached the clk domain in such a window is checked only for its unused
  bits. The first read after it gives the bench the new figure, which every
  later read must repeat until the next change.
* A frame that meets a ``rst_n`` reset and comes back not accepted may
  still have written, as the section "Resets" allows for table loads.
* "Never leaves" for a frame inside the node when ``ring_rst_n`` falls
  allows three ring edges of synchronizer delay after the fall.
* After a ring reset, the ring master starts no new frame until 4 ring edges
  after the release, except for the one frame that a run sends in the
  first cycle. A frame split by the release cannot be framed again, because
  the interface gives the node no way to tell a header from a data word.
* A refinement peak at the edge of its search window can give an offset
  outside -32 to 32. The model computes the formula as written and prints a
  note when this happens.

Scan chain simulation
---------------------

``make sim-chains`` runs ``tb/cse_chain_tb.sv`` on the routed netlist
(``CHAIN_NETLIST``, by default ``build/layout/final.v``) with the chain list
that the layout writes (``CHAIN_LIST``, by default
``build/layout/scan/chains.txt``). It runs in the project's simulator in four
states, once for each seed in ``CHAIN_SEEDS`` (1 and 2), and a run takes
from a few seconds to half a minute. ``scripts/chain_table.py`` turns the
chain list into the length table that the bench reads, and fails on a
missing file, a line it cannot parse, a list of another chain count than
the block's (``--count``, from ``BLOCK_SCAN_CHAINS``), a chain in the wrong
group or a chain that is not listed. For ``cse64`` it takes the engine's
instance path ``u_core.`` in front of the memory read registers and the
phase-0 gate. On ``cse64``'s routed netlist of closure pass 4 it traced
27,195 flops on 72 chains, 2,592 memory read registers and 237 clock gates
under that path (``make sim-chains BLOCK=cse64``, ``runs/cse64_signoff_2.rst``).

``tests/run_check_cases.sh`` shows both count checks failing. The script
refuses cse's 48-chain list with ``--count 72``, and ``make
sim-chains-table BLOCK=cse64`` runs the chain bench on ``cse64``'s RTL with
cse's 48 lengths (``tests/cases/chain_table_48.hex``), which stops with
``lists 48 chains, the block has 72`` before the first shift. The same
table on ``cse``'s RTL passes that check and goes on to the load, which
fails there because the RTL has no chains.

The script also follows the clock pin of every chain flop back through the
buffers and inverters of the clock tree. A flop whose clock comes from the
``GCLK`` output of a clock gate (an ``ICG`` cell) is gated by it. The script
numbers these gates and writes two files into ``build/chains``: the gate
table ``gates.txt``, which gives each gate's group, flop count, scan enable
source and instance and then the gate of every chain position (or
``none``), and ``gate_probes.svh``, which the bench includes to sample every
gate's ``ENA`` and every gated flop's ``D`` by hierarchical reference. It
fails on a gate whose flops lie in two groups, a gate clocked by another
gate, an odd number of inverters after a gate, a scan enable taken from
another group's port, and a chain whose traced length differs from the
list.

The bench reads the length table first and fails before the first shift
when it lists another number of chains than the block has. It holds
``test_mode`` high and both resets released, and shifts all chains of the
block at once (48 at ``cse``, 72 at ``cse64``) on the four staggered phases
of ``test_clk``. Every scan
enable changes only while ``clk`` and ``test_clk`` are stopped low. Each
pattern is the longest chain plus 24 shifts long.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - check
   * - load
     - The random pattern on ``scan_in[c]`` appears on ``scan_out[c]`` after
       exactly the length that the chain list gives, inverted when that
       length is odd, because every scan flop inverts.
   * - hold
     - The enables drop and rise again with no capture between. The unload
       must return the loaded pattern bit for bit, and the next pattern must
       flush as in the load.
   * - capture
     - The enables drop, every gate enable and gated flop input is sampled,
       one ``clk`` pulse is given, and the enables rise. A flop behind a
       gate whose ``ENA`` was 0 must unload the value it was loaded with,
       and a flop behind a gate whose ``ENA`` was 1 must unload its sampled
       ``D``, both with the inversions of the rest of its chain. An unknown
       ``ENA`` fails. The unload must hold no unknown bit, and the next
       pattern must flush as in the load.

The shifted-in pattern drives the functional enables, so each seed gives its
own mix of enabled and disabled gates. The bench prints for each group the
gates it saw enabled and disabled and the gated flops that captured and
held. In brackets it gives how many of these flops had a ``D`` that
differed from the loaded value, because only those can tell a capture from
a hold. A run fails if no gated flop captured a new value or none held
against one, since the check would then have judged nothing, and ``make
sim-chains`` prints these lines under each seed's verdict. On a netlist in
which no gate drives a scan flop, such as release 1.0's, the bench notes
this and skips the gate check. Set ``CHAIN_REQUIRE_GATES=1`` on a gated
netlist to make that case fail.

The captured values of ungated flops are not predicted, so a wrong capture
path in front of them is not found here. Unknowns are allowed only in the
registers that load SRAM read data (``word`` of each store bank,
``table_data`` and the table's ring read answer ``table_access_rdata``),
because the SRAM model returns unknown data after a clock edge without
``ce_in`` and the memories are clocked during shift. ``table_access_rdata``
loads the table memory's read data in the capture cycle only where the
shifted-in pattern sets the ring read return flag, so its unknowns depend on
the seed: seed 2 on the 16-lane layout captured 32 of them, which the first
version of the list lacked. The script finds these registers by tracing the
chains through the netlist, and the bench prints how many were unknown.

A mismatch prints the step, the chain, its group and the bit, counted from
``scan_in``, and for a gated flop also the gate. The run then ends with
``BENCH FAIL``. ``make sim-chains-negative`` plants four faults and passes
each run only on ``BENCH FAIL`` with the mismatches given below.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - run
     - fault
     - must fail with
   * - length off by one
     - a copy of ``CHAIN_LIST`` with the length of chain
       ``CHAIN_BAD_CHAIN`` (17) raised by one
     - mismatches on chain 17 alone
   * - enables raised with ``test_clk`` high
     - ``+enable_while_high``, which gives the group whose phase is high one
       extra edge
     - hold mismatches
   * - phase-0 gate enable tied to 0
     - ``ENA`` of ``u_clock_ctrl.u_phase_gate[0].u_icg`` tied to 0 in a copy
       of the netlist
     - load mismatches on exactly the chains of group 0, 0 to 11 at
       ``cse`` and 0 to 17 at ``cse64``
   * - gate test enable tied to 0
     - ``SE`` tied to 0 in a copy of the netlist, on the gate with the most
       flops in group ``CHAIN_GATE_GROUP`` (1), the lowest number on a tie
     - load mismatches on exactly the chains that hold a flop of that gate,
       as the gate table lists them

The length-off run once read a fixed chain list of release 1.0, whose
lengths differ from the first gated layout's on five chains. It now
follows the layout it is given.

A bank gate whose test enable is stuck at 0 passes its clock in shift only
while its functional enable happens to be high, so its flops miss shift
edges and every chain through them loads wrongly. The run needs such a gate
in the table. On release 1.0's netlist there is none (its gates drive the
SRAMs and the group clock muxes, not flops), so that run prints that it has
nothing to check and fails. A gate of an SRAM would not serve instead,
because no chain passes through the memories.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - netlist
     - ``make sim-chains``
     - ``make sim-chains-negative``
   * - release 1.0
     - 2 passed, 0 failed. No gate drives a scan flop, so the gate check
       was skipped.
     - 3 passed, 1 failed. The gate test enable run had no gate to tie.
   * - first gated layout
     - 2 passed, 0 failed. 171 of its 195 clock gates drive 14,076 scan
       flops. At seed 1 the groups saw 12 to 22 gates enabled and 14 to 41
       disabled, with 434 to 1,002 captured flops changed and 541 to 812
       held flops whose input differed from their loaded value.
     - 4 passed, 0 failed. The gate test enable run tied
       ``u_regs.u_config_gate.u_icg`` (332 flops) and saw load mismatches
       on exactly chains 13 to 17.

The capture check was also seen to fail. A copy of the gated netlist with
the test enable of every bank gate tied to 1, as if it were wired to
``test_mode``, ended seed 1 with ``BENCH FAIL`` and 3,126 ``gated-hold``
mismatches. Of these, 2,614 are the held flops whose input differed from
their loaded value, and the rest are memory read registers behind disabled
gates that captured unknown data.

The engine bench cannot show that shift phase 0 pulses. In the RTL the
clk-domain registers take their D input on each phase-0 pulse, while in the
netlists the same registers shift their chains, so no check at the ports
holds for both. Sign-off's mutants 23 (the phase-0 compare of the divider
stuck at 0) and 24 (the enable of the phase-0 clock gate stuck at 0)
survive the engine bench for this reason. Both leave the phase-0 gate
enable at 0, which is the fault of the third negative run. On the release
netlist the load failed on exactly chains 0 to 11, the chains of group 0
(sign-off run 3's layout, ``runs/release_1.rst``), so this bench catches
the fault of both survivors on the netlist. Mutant 23 itself was also taken
through synthesis and every layout stage in a scratch clone (the RTL edit
``(g == 0) ? 1'b0 : (phase_count == 2'(g))`` was not committed), and ``make
sim-chains`` on that netlist failed at both seeds, with the load failing
from chain 0 of group 0 and 4,959 mismatches in the hold step, one for each
flop of group 0. Mutant 24 was not taken through the flow, because it ties
the same gate's enable that the planted fault ties.

On the gated RTL of release 1.1 (sign-off run 4, ``runs/signoff_4.rst``)
the mutant draw changed, and five mutants survive the engine bench, with
93.3% and 85.0% caught against bars of 85% and 70%. Mutant 25 is a phase
compare of the divider stuck at 0, the fault of the negative runs above.
Three are caught by unit testbenches that ``make sim-units`` runs, each
shown failing with the mutation applied to a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - caught by
   * - 13
     - bit 47 of path table entry 11 stuck at 0
     - ``cse_path_table_tb``, which reads back every bit of every entry:
       286 wrong reads; ``cse_extractor_tb``: 5 wrong path words. The
       engine bench never gives path 12 a negative offset
   * - 95
     - ``bin_2`` stuck at 1 in the word gate enable of store bank 11
     - ``cse_store_bank_tb``, which checks the word register in every
       cycle; the extra clock reloads a word that no output reads
   * - 114
     - ``state == WINDOW`` inverted in the sweep controller's period
       counter
     - ``cse_sweep_ctrl_tb`` at AVERAGE 3, 2 and 1: 547 errors; every
       engine bench run uses AVERAGE 1

Mutant 107 (``!search_hit`` stuck at 1 in a store bank's bin read, 106 in
this tree's draw) adds a read only in the cycle of a search read of the
same word, and changes no output of the bank, so no test can show it. A
side-by-side run of the bank and its mutant over 200,000 random cycles (a
scratch testbench, not kept in the tree), with resets and ``scan_enable``
toggling, found the bin read flag different in 18,399 cycles and the word
and the memory inputs different in none. Sign-off counts none of the unit
testbenches, so all five stay survivors in its score.

The first draw on ``cse64`` (the CI function lane) caught 25 of 30
mutants over all modules, 83.3% against the bar of 85%, and left seven
survivors. Six of them needed a stimulus that no run gave, and the runs
above now catch them. Each was applied by hand to a scratch copy of the
RTL and failed its run at both blocks, and the same runs pass on the
unchanged RTL:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - caught by
   * - 11
     - bit 3 of the sweep controller's period count stuck at 0
     - ``resets``: beam 1 is not requested within 32 cycles of the last
       pair of beam 0. Every run averaged over one period, so the count
       never left 0.
   * - 13
     - bit 8 of path table entry 16 (bit 6 of the Q amplitude) stuck at 1
     - ``table``: path 3 is the first wrong word, since a refinement
       re-adds path 16, at bin 128 beside path 3's bin 131, from the
       faulty entry. No run had found more than 15 paths.
   * - 14
     - bit 8 of the store's upper bin bound of a refinement search stuck
       at 1
     - ``refinement``, fourth sweep: path 0's word is wrong. No run had a
       larger bin above a refinement window.
   * - 21
     - the divider held at 2 instead of 0 while ``test_mode`` is low
     - ``shift_power``: an output changes after ``test_clk`` edge 3. No run
       gave ``test_clk`` an edge with ``test_mode`` low, so the divider
       never started from its held value.
   * - 27
     - the select of the ring clock mux stuck at 0 at its inverter
     - ``shift_power``: ``ring_out`` moves at the first ``ring_clk`` edge.
       The ring was idle whenever test mode was on.
   * - 95
     - ``centre_beam == 0`` stuck at 0 in the refinement search's first
       beam, so beam 0's search starts at beam 31
     - ``refinement``, fifth sweep: path 0's word is wrong. Beam 31 had
       never held a peak as large as the one refined in beam 0.

The two checks of the shift run judge only whether and when outputs move,
so they should hold at the RTL and at a netlist with chains alike. They
have been run on the RTL only, since no netlist of either block was at
hand in this work. The group 0
check still cannot show that phase 0 pulses at all, as the paragraph on
mutants 23 and 24 above explains: a phase 0 that never pulses moves
nothing.

Mutant 99 (the write term of path table entry 11's gate enable stuck at
1) loads the entry with the current estimate in every cycle in which the
write index points at it, not only in the record step. In the first pass
that is while path 11 is estimated, before its own record. In a
refinement it starts on the edge at which the re-add of path 11 takes the
entry, so the re-add still reads the old value, and it ends with the
record of the new estimate. After a record the estimate registers hold
the value just written, and with fewer paths the entry is never read. No
read falls between, so no port can show it, and the table run, whose 24
paths are refined three times, passes with it applied. The path table's
own testbench, which checks that every entry holds while ``write`` is low
whatever the write index, fails with it applied (375 wrong reads).

With the changes, sign-off's mutant check on ``cse64`` caught 30 of 30
over all modules (100%, one proved equivalent and one set aside) and 19
of 20 in control logic (95%), with mutant 99 the only survivor. On this
tree's RTL, sign-off run 4 of ``cse64`` caught 29 of 30 over all modules
(two of them because the bench hung) and 19 of 20 in control logic.
Mutant 99 survives as before, and mutant 24 of the new draw
(``phase_count[1]`` stuck at 1 in the divider's phase compare) survives
the engine bench for the reason given for mutants 23 and 24 above. Both
fail a unit run when applied to a copy of the RTL: 99 the path table's
(375 wrong reads) and 24 both clock control runs.

The additions lengthen the runs by about 15 us of simulated time at
``cse64`` (12 us for the two refinement sweeps, 2.5 us for the averaged
capture) and 40 us at ``cse``, where a degree-6 sweep takes longer. The
table run's extraction ends long before its table load does, so its 24
paths leave its simulated time unchanged. With ``make sim-verilator`` on
this machine beside other work, the twelve runs took 103.5 s at ``cse64``
(99.1 s before the changes, in the same conditions) and 116.3 s at
``cse``, and sign-off's bench check counted 87 s at both blocks.

On ``cse``, whose draw is its own, the mutant check then caught 28 of 30
over all modules (93.3%) and 18 of 20 in control logic (90.0%, against
85.0% at release 1.1). Mutant 114 of that draw, the period counter's
``state == WINDOW`` inverted, now fails the resets run's averaged capture.
Mutants 13, 25, 95 and 107 still survive for the reasons given above. The
table run now writes entry 11, but path 11 comes out with an offset of 5
at ``cse``, so bit 47 is 0 there and the fault changes nothing. Sign-off
run 8 on this tree's RTL drew the same mutants (107 is now 106) and
caught 28 of 30 and 18 of 20 again.

The simulation runs without timing, so it does not show hold races on the
scan paths or the spread of the shift clocks. These are covered by the
sign-off run in the shift mode and by the spread measurement. A chain flop
clocked from another group's phase still shifts once a period, so this
bench cannot see it either. Every scan enable is driven high and low
together, so a gate whose test enable comes from another group's
``scan_en`` is not seen in simulation. The gate table rejects it where the
enable traces back to a port.
