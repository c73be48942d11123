Design review
=============

The plan was reviewed before any design work, from the requirements and
the plan alone (Design review of the engine architecture). Each finding below has a failing case, the fix
that the specification now carries, and the test or run that covers it. A
second reading of the plan added the cases S1 to S4. The clock gating of
release 1.1 changed the clock architecture and was reviewed the same way,
from the requirements, the plan and the gating section of the
specification, which added the cases G1 to G7. The derivative ``cse64`` at
64 lanes was reviewed from its plan and the released flow, which added the
cases D1 to D8. The review of the derivative's first full pass, read as
one would read a block before accepting its hand-off, gave the cases C1 to
C7; reading the paths of closure pass 3 again gave C8. The last column names
the testbench run (``+test=...``) or the flow step. The layout figures
come from the release layout, in sign-off run 3 (``runs/signoff_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 50% Johnson phases leave two high after a load; when a scan
       enable rises with ``clk`` stopped low, the group muxes of two groups
       switch from 0 to 1 and give an extra edge.
     - serious
     - Each phase is one ``test_clk`` pulse through a clock gate enabled by
       one divider state, so all phases are low while ``test_clk`` is
       stopped low. The tester stops ``clk`` and ``test_clk`` while a scan
       enable changes. Ring muxes select on the static ``test_mode``.
     - ``make sim-chains``: the chain simulation on the routed netlist with
       the four phases and the scan enables changing between load, capture
       and unload while the clocks are stopped (seeds 1 and 2 pass in
       sign-off run 3)
   * - R2
     - At N = 63 the correlation repeats every 126 bins, so one path is
       found four times.
     - serious
     - Span S = min(512, 2N), ceil(S / LANES) windows a beam, search and
       cancel below S only, circular neighbours and cancel modulo 2N.
     - ``+test=wrap`` (degrees 6, 7 and 8, each path reported once)
   * - R3
     - At LANES 80, seven windows reach lag 559 and overwrite bins 0 to 47
       of beam 0.
     - serious
     - Lags at or above S are never written. Any multiple of 16 from 16 to
       128 works.
     - ``make sim-lanes80`` (all ten runs at LANES 80)
   * - R4
     - A clipped peak gives a zero interpolation denominator, an empty
       residual divides 0 by 0, and edge bins and beams wrap into other
       data.
     - serious
     - Stop threshold, zero offset and the clipped flag for a flat or
       saturated peak, clipped reads at bins 0 and 511, beams 0 and 31 and
       angles 0 and 255.
     - ``+test=edges`` (bins 0 and 511, beams 0 and 31, saturated peaks of
       both signs, a threshold stop)
   * - R5
     - A request/acknowledge bridge frees after 24 to 32 ns while frames
       arrive every 16 ns, and a read's data word leaves before any clk
       value can return.
     - serious
     - Requests cross without a per-frame acknowledge, the node has a fixed
       latency of 8 ring cycles that covers a read's round trip, and four
       data words are collected into each 128-bit table write.
     - ``+test=table`` (back-to-back loads, read-back, status reads)
   * - R6
     - If the reference starts with each beam, bin k means a different delay
       in each beam once the beam handshakes take different times.
     - serious
     - The reference runs from the sweep start on every valid pair, and each
       beam's first window starts on a period boundary after the settle
       time.
     - ``+test=beam_delays``
   * - R7
     - One scan enable cannot meet the 4.0 ns budget against four phases.
     - serious
     - Four ports ``scan_en[3:0]``, each timed against its own phase.
     - sign-off timing in the shift mode, with each ``scan_en[g]`` timed
       against its own phase (sign-off run 3: setup +411.9 ps at SS, hold
       +7.5 ps at FF)
   * - R8
     - The SRAMs' own Liberty charges 1.3 pJ every clock edge, which more
       than doubles the macro power in the IR analysis.
     - serious
     - Each SRAM has its own test-enabled clock gate, enabled only in a
       cycle with an access.
     - sign-off power and IR in the functional mode with each memory's
       clock gated (sign-off run 3: 128.0 mW, worst rail 1.93%)
   * - R9
     - A separate ring_clk mux and tree in a group lands 100 ps or more off
       the group's clk subtree in shift.
     - serious
     - In test mode the ring flops take their clock from a branch of their
       group's tree below the group mux.
     - ``make spread-final``, the spread over every flop of each group at
       SS and FF (sign-off run 3: worst 42.6 ps, group 0 at SS)
   * - M1
     - Core corners lie 80 to 100 um from one rail's nearest bump.
     - minor
     - The M8 and M9 mesh is sized from the worst corner.
     - the drop maps of both modes in sign-off run 3
       (``runs/signoff_3_drop_func.png``, ``runs/signoff_3_drop_shift.png``)
   * - M2
     - At 62% overall, the strips sit near 62% while the channels sit near
       12%.
     - minor
     - Slow logic goes into the middle channel, and the strips are sized
       near 55%.
     - placement density map of the first placed run
   * - M3
     - A cancel or re-add in a 16-bit store with no headroom saturates, so a
       re-add does not undo its cancel.
     - minor
     - Lanes saturate at plus or minus 16,383.
     - ``+test=full_scale`` (two refinement sweeps)
   * - M4
     - After a clk reset in mid table load, the ring master cannot tell
       which words to send again.
     - minor
     - The interface states it: write TABLE_ADDR again and resend every
       table word whose last frame did not return accepted.
     - ``+test=reset_offsets`` (``rst_n`` at 96 offsets of a table write,
       ``ring_rst_n`` at 12 offsets of a register write)
   * - M5
     - A 34-cycle cancel needs deltas for two words a cycle, and the angle
       search needs each beam's centre.
     - minor
     - Two-word deltas and a CENTRE register for each beam.
     - ``FIGURE iteration_cycles`` of ``+test=workload`` (445) and ITER_MAX
       in ``+test=table`` (701 at a 510-bin span)
   * - S1
     - At N = 63 (S = 126) a path at delay 124.6 touches bins 123, 124, 125
       and 0, which lie in words 30, 31 and 0, while the plan cancels at most
       two words a beam, so a fifth of the path stays behind.
     - serious
     - A cancel or re-add that wraps inside its bins handles the third word
       too. The iteration budget allows for three words a beam.
     - ``+test=wrap`` (a path at 124.6 bins at S = 126)
   * - S2
     - A table write between a path's cancel and its refinement makes the
       re-add differ from the cancel, and an angle search can read a mix of
       old and new responses.
     - serious
     - Table frames are not accepted during an extraction, and no extraction
       starts while a table access is pending.
     - ``+test=table`` (a load sent during an extraction returns refused
       and leaves the table unchanged)
   * - S3
     - In capture the ring flops are clocked by clk through their muxes, but
       the functional mode times them on ring_clk only and the shift mode
       times the groups 2.5 ns apart, so a hold miss between them goes
       unseen.
     - serious
     - The functional constraints also let clk through the ring muxes, keep
       hold on every path, and give the clk-clocked ring paths a written
       setup exception (ring logic is observed only in single-pulse
       captures).
     - sign-off timing in the functional mode (sign-off run 3: setup
       +5.7 ps at SS, hold +7.5 ps at FF)
   * - S4
     - A frame that one engine has answered reaches the second engine with
       hop count zero and is taken again.
     - serious
     - The header carries served and accepted bits, and a served frame is
       forwarded unchanged.
     - ``+test=requests`` (served frames and non-zero hop counts)
   * - G1
     - An idle condition per unit misses some of its users: a store channel
       also serves the cancel's read-modify-write, the re-add and the
       neighbour reads; the angle search reads the table during an
       extraction; path words outlive their extraction while
       ``path_ready`` is low; the register unit holds status that the
       engine writes with no ring traffic.
     - serious
     - No unit-wide idle enable was used. Each gate opens on the load
       enable of its own bank (the OR of every request that loads it),
       or on ``extract_active`` only for pipelines that run during an
       extraction alone. The table's access gate opens on every ring access
       and its read word on every extraction read; the path output opens on
       ``path_valid``, so a waiting word is held and offered again.
     - the engine bench, all 16 runs (``+test=refinement``, ``table``,
       ``requests`` among them) on RTL and both netlists; ``make sim-units``
       (extractor, store bank, cancel and ring node benches)
   * - G2
     - A gate's clock arrives one or two stages before its flops', and the
       gate's enable setup is about 70 ps at SS against 30 ps at a flop's D,
       so an enable loses 95 to 130 ps against the mux it replaces. An enable
       carrying ``path_ready`` (400 ps outside) fails by that much.
     - moderate
     - Enables come from a register or a shallow OR of registers. Deep load
       conditions stay in the register behind a wider gate enable. No port
       reaches a gate enable: the path output's gate opens on ``path_valid``,
       not on ``path_ready``. The sweep controller's window registers and the
       search's running maximum stay on their muxes.
     - sign-off timing, clock gating checks in both modes at SS and FF
       (sign-off run 4: every gating check met; the worst setup, +7.3 ps at SS, runs from ``path_ready`` into the path output's data, whose full condition stays in the register)
   * - G3
     - With the scan enable ports held at 1, the static timer passes no rising
       edge through any gate, so gated flops drop out of shift timing, out of
       shift hold repair and out of the spread script, which still passes.
       A query of every ``SE`` pin would also catch the gates' own pins.
     - moderate
     - The shift constraints hold the scan enable at 1 only at the group mux
       selects and at the ``SE`` pins of ``SDFH`` cells, found by reference
       name. The spread script runs in the open timer and fails where its
       count of flops with a rising arrival of their phase differs from the
       stitched chain list.
     - ``make spread-final`` (sign-off run 4: 4,963 flops in each group, equal to the chain list, spread at most 53.0 ps at SS and 34.6 ps at FF); the case
       ``tests/cases/spread_chains_short.txt`` fails on a short count
   * - G4
     - A bank whose flops straddle a group boundary gets a copy of its gate,
       which the RTL does not have, so the equivalence checks meet a gate
       with no name in the RTL.
     - moderate
     - The copies are kept, because a gate and all of its flops must share
       one group and one phase. Each copy has the original's enable, and
       its name extends the original's escaped name (a name with bare
       brackets lost its parasitics in sign-off).
     - sign-off's equiv and rtl checks on the routed netlist, and the
       project's equivalence run (sign-off run 4: both pass; the project's run merges each copy into its original after checking its enable, clock and test enable, as ``tools/README.rst`` says, and then proves the routed netlist equal)
   * - G5
     - An enable stuck at 1 only clocks registers that are loaded again
       before anything reads them, so no output changes and a mutant there
       survives where its proof stays undecided.
     - moderate
     - Added enables are few (``extract_active`` on five pipelines, the lane
       dump, the array's output stages, the store's magnitude and delta
       stages). Project benches check the held banks cycle by cycle.
     - the sign-off mutant check at the release bars on the gated RTL
       (sign-off run 4: 93.3% and 85.0%); ``make sim-units`` (store bank bench: any term of the
       word gate enable stuck at 1 fails it)
   * - G6
     - Gating removes the recirculating muxes, so on the frozen outline the
       utilization falls further below the planned 62%.
     - moderate
     - None: the outline stays and nothing is padded. The figure and its
       cause are reported.
     - ``make checks-final`` (sign-off run 4: 61.0%, against 60.9% in release 1.0: synthesis gave 77,211 cells against 84,207, and the routed repair added 3,903 hold buffers against 991)
   * - G7
     - Gated branches stand one gate and its sub-tree deeper than the free
       ones, so within a group the gated and free flops can drift apart by
       more than the 60 ps spread allows, and a gated bank beside a free
       register on one interface (the path data and ``path_valid``) by more
       than the port-register skew allows.
     - minor
     - The tree builder balances gated against free branches by insertion
       delay, and the clock-tree stage reports, before routing, each group's
       spread with the mean arrival of its gated and free flops, and the
       arrival at the port registers.
     - the cts stage's ``clock_spread.rpt`` (gated and free means within
       7 ps in every group), ``make spread-final`` and sign-off's clocks
       check (sign-off run 4: spread at most 53.0 ps at SS, port skew
       22.3 ps at SS, limit 37.0)
   * - D1
     - With each block's defaults of ``cse_top`` set by a configuration
       file, every hand-off view of both blocks is named ``cse_top``, though
       outlines and scan ports differ, so a library holding both cannot tell
       them apart, and the change edits the released ``cse_top``.
     - serious
     - The wrapper ``cse64_top`` sets LANES 64 and 72 chains inside the RTL,
       and every view of the derivative is named after it. The released RTL
       files are unchanged.
     - ``make compare-release`` (cse's netlist byte-identical to commit
       0b6ed6f's, sha256 ``4b1edd63...``); cse's final DEF and netlist
       identical to release 1.1's and its GDS equal by layout comparison
       (``runs/cse64_layout_1.rst``); ``make handoff`` for both blocks and
       ``make library`` on their two GDS files: one library with exactly
       ``cse_top`` and ``cse64_top``, 293 shared cell names all identical
       (``runs/cse64_signoff_1.rst``)
   * - D2
     - The benches declare 48 scan ports, so at 72 chains the shift-power
       run shifts constants into chains 48 to 71, the X check covers 48
       bits and the chain bench misses chains.
     - serious
     - The benches take the DUT, chain count and port widths from one file
       for each block (``tb/blocks/BLOCK/cse_block.svh``). The chain bench
       fails when the chain table's count differs from its own.
     - ``make ci-cases`` (a 48-chain table fails on cse64, an unknown
       ``scan_out`` of chain 71 fails the X check); the chain simulation on
       the derivative's routed netlist (seeds 1 and 2 pass on 72 chains, and
       the planted length and gate faults in group 3 fail on exactly their
       chains); in the shift peak run every one of the 27,195 scan flops
       toggles at least 0.45 times a shift edge, chains 48 to 71 included
       (``runs/cse64_signoff_1.rst``)
   * - D3
     - The workload's capture window spans extractions and lost periods,
       so at LANES 64 the lanes integrate in only about two thirds of it and
       their power and IR are understated; the first-to-last capture time is
       no sweep time either.
     - serious
     - The functional peak is the run ``+test=func_peak``, every beam's
       windows integrating back to back with a pair every cycle and the bus
       at 50% toggle, bracketed by ``peak_start_ns`` and ``peak_end_ns``,
       for both blocks. The workload prints ``sweep_capture_ns``.
     - ``make sim-peak-activity`` (every lane's term registers toggle 0.499
       to 0.501 a bit a cycle in the bracket at both blocks; a window outside
       the bracket fails); the goal ``bench_sweep_capture_ns`` (15,412.7 ns
       at cse64, 51,501.0 ns at cse); power and IR of both blocks on the peak
       run (``runs/signoff_5.rst``: 38.0 mW outside the memories at ``cse``;
       ``runs/cse64_signoff_1.rst``: lanes, broadcast and ingest 20.2 mW at
       ``cse64`` against 6.4 mW)
   * - D4
     - CI on ``cse`` alone takes about an hour here, and a second level with
       its own flow, bench, mutants and equivalence about doubles it.
     - minor
     - The two blocks' checks run in two lanes side by side with the threads
       split, after the shared checks.
     - the timed CI run from a clean clone (``tools/README.rst``)
   * - D5
     - The lanes move partly into the middle channel, where the worst drop
       of ``cse`` already is.
     - minor
     - Power and IR run on the first full pass, before the outline is
       frozen.
     - sign-off run 1 of ``cse64`` on the first full pass: the functional
       drop is 2.84% (VDD) and 3.11% (VSS) against 2.4%, at the lane
       region's corner next to the memory rows, a miss listed for closure
       in the grid
   * - D6
     - Synthesis and the equivalence reference took LANES from a make
       variable that defaulted to 16, so a derivative build without it gave
       a 16-lane netlist that still passed the project's own equivalence.
     - minor
     - No make variable carries LANES or the chain count. Synthesis and the
       reference read the block's top, whose RTL sets both.
     - the derivative's synthesis (102,680 cells, 27,197 registers, against
       77,231 and 19,854 for cse, ``runs/cse64_sizing_1.rst``) and the
       layout's 72 chains of 27,195 scan flops; sign-off's rtl check against
       ``cse64_top`` (passes in ``runs/cse64_signoff_1.rst``)
   * - D7
     - The lock's ceiling of 220,000 cells is twice the estimate, while
       sign-off fits about 110,000 synthesized cells in one level here.
     - minor
     - The ceiling stays. The first synthesis is reported against the
       estimate, and a run that does not fit is a listed miss.
     - the first synthesis (102,680 cells against about 110,000); the first
       whole sign-off run fitted at ``-j 4`` (``runs/cse64_signoff_1.rst``)
   * - D8
     - The plan's die growth (15 um) and the capture logic's power (5 mW)
       were off.
     - minor
     - Corrected in the plan. The derivative's outline is derived in the
       specification from its own synthesis.
     - ``doc/specification.rst``, "Derivative at 64 lanes" (die 351.216 x
       235.440 um, 16.4 um wider and 10.8 um taller than ``cse``)
   * - C1
     - One clock tree a group of 6,800 registers gave 570 ps of insertion,
       groups up to 89 ps wide and port registers up to 40.5 ps from their
       mean.
     - serious
     - The group muxes stand beside the clk pin, the tree builder's skew
       limit leaves it room to balance, leaf buffers join their registers'
       regions, and ``flow/clock_balance.tcl`` evens out each group's
       branches and the four roots by delay.
     - ``runs/cse64_clock_1.rst`` (tries at the clock-tree stage),
       ``runs/cse64_layout_2.rst`` and ``runs/cse64_layout_3.rst`` (before
       and after at the clock-tree stage); sign-off run 2 of the derivative
       (``runs/cse64_signoff_2.rst``): clocks check passes (clk port skew
       27.4 ps, clock slew 27.0 ps at TT), setup +10.7 ps, spread at most
       54.7 ps at SS and 36.1 ps at FF
   * - C2
     - Scan group 0's enable reached 139 SE pins at up to 385 ps against
       320 ps.
     - minor
     - Each group's enable is a tree built by geometry in the placement
       stage, its buffers in their loads' regions.
     - sign-off's electrical check in ``runs/cse64_signoff_2.rst``: every
       pin within 320 ps (worst 269 ps, a hold buffer), the group muxes'
       selects repeated down to the muxes (37 ps)
   * - C3
     - The functional drop reached 3.11% at the mouths of the pin channels,
       at a pile of leaf clock buffers.
     - serious
     - The pile came from leaf buffers thrown out of the lane regions; they
       now join their registers' regions (C1).
     - the partial sign-off run of ``runs/cse64_layout_2.rst`` (maps before
       and after on one scale); ``runs/cse64_signoff_2.rst``: 1.32% and
       1.68% at the functional peak, 0.72% and 0.77% at the shift peak
   * - C4
     - Hold was closed by one buffer before every endpoint within 20 ps.
     - minor
     - Hold rounds on the extracted wires of the routed layout.
     - ``runs/cse64_layout_2.rst`` (pass 2: 579 buffers, +1.3 ps) and
       ``runs/cse64_layout_3.rst`` (pass 4: the routed repair left +9.9 ps
       at FF in both modes, so no round was needed); sign-off hold +8.2 ps at
       FF in both modes; power outside the memories 64.8 mW
       (``runs/cse64_signoff_2.rst``)
   * - C5
     - The models' clock-to-output arcs were 3.6 to 5.3 ps off at three
       pins.
     - minor
     - The model writer leaves the derates out of those arcs; each is now
       scaled by the output's derated to plain arrival, and the check holds
       it against the block's derated path.
     - ``make handoff BLOCK=cse64`` on the final layout
       (``runs/cse64_signoff_2.rst``): every model arc within 1.36 ps, check
       PASS; the case ``handoff_output_off``
   * - C6
     - Sign-off run 5 of ``cse`` ended on time-outs, and its gate-level runs
       and shift power were not taken on the new bench.
     - minor
     - A whole run on this tree's bench and configuration.
     - ``runs/signoff_6.rst``: SIGNOFF PASS, 28 passed, shift power and IR
       taken; the layout rebuilt by this tree's scripts is byte-identical
   * - C7
     - The derivative's mutant check ran the bench from before its new
       checks.
     - minor
     - The next whole run of ``cse64`` compiles the final bench.
     - sign-off's mutant check in ``runs/cse64_signoff_2.rst``: 100% and
       95.0% on the final bench
   * - C8
     - In the shift mode the functional ports count from the mean arrival of
       ``test_clk`` at its own registers, the phase counter, which the tree
       builder clocked about 110 ps before the group registers. The hold
       repair then slowed every functional input by up to 330 ps at SS,
       and those inputs missed setup in the functional mode.
     - serious
     - The phase counter's clock is padded to the groups' mean at the
       clock-tree stage (``clock_reference_delay``), before the repairs.
     - ``runs/cse64_layout_3.rst`` (pass 4: shift hold +15.3 ps at SS at the
       clock-tree stage, functional setup +12.6 ps routed) and
       ``runs/cse64_signoff_2.rst`` (setup +10.7 ps, hold +8.2 ps)
