Design review
=============

The plan was reviewed before any design work, from the requirements and
the plan alone (Design review of the engine architecture). Each finding below has a failing case, the fix
that the specification now carries, and the test or run that covers it. A
second reading of the plan added the cases S1 to S4. The last column names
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
       starts while a table write is pending.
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
