Layout and sign-off run 7 of cse: the repaired RTL
==================================================

The four repairs (TABLE_DATA refused after a ``rst_n`` reset until
TABLE_ADDR is written, the test clock divider's asynchronous clear, the
bridge's answer slot kept through a ``rst_n`` reset with its accepted bit
sampled once, and the bump list taken to the core edge) change the netlist,
so ``cse`` was laid out again with the unchanged layout scripts. Its layout
is no longer that of release 1.1.

Layout
------

``make gds BLOCK=cse THREADS=8`` at commit 68a428f's RTL and constraints
ran beside the derivative's flow. One restart cost a few minutes: the first
flows were stopped at placement to take a comment change of
``constraints/func.sdc`` into their stamps, and an old clock-tree process
that had outlived the stop was ended before the stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``layout_gated_1``, pass 4)
     - this layout
   * - synthesized cells, registers
     - 77,211
     - 77,612, 19,857
   * - cells without fill and taps
     - 105,479
     - 101,210
   * - hold buffers (repair and hand-placed)
     - not counted
     - 12,073 and 1,096
   * - flow's setup at SS and hold at FF, routed and filled
     - +10.6 ps, +8.4 ps
     - +7.2 ps, +14.2 ps
   * - SLVT share, utilization
     - 10.3%, 61.0%
     - 12.1%, 60.6%
   * - scan groups
     - 4 x 4,963 flops
     - 4,963 to 4,964 flops, 48 chains of at most 414
   * - router violations
     - 0
     - 0

The project's Vt, scan, utilization, floorplan and flow checks pass on the
final DEF.

Partial sign-off of slack
-------------------------

``signoff run signoff/cse.toml -j 2 --only slack`` on this layout ended
``SIGNOFF PARTIAL`` with slack passing::

  figures: period_ns=0.7407 setup_slack_ns=0.001079 hold_slack_ns=0.012545

Setup is +1.1 ps at SS, on ``path_ready`` into ``path_data[35]`` of the
path output, with ``bus_in`` and ``beam_ready`` paths within 0.6 ps of it.
Release 1.1 had +7.3 ps on the same kind of path. The flow's own timer read
+7.2 ps, as sign-off's port references read these port paths harsher than
the flow's, which the routed repair's 15 ps aim was meant to cover.

A first whole run stopped
-------------------------

A first ``make signoff BLOCK=cse THREADS=8 BLOCK_SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record`` ran beside the derivative's second whole run and
was stopped after 31 minutes, with lock, equiv, grid, crossings, lvs and
coverage passed, when the derivative's gate-level runs showed that the
bench's ``resets`` run with ``test_clk_idle`` inside could not pass on a
routed netlist (``cse64_signoff_3.rst``). The bench went back to its twelve
runs (commit 9714333).

Sign-off run 7
--------------

``make signoff BLOCK=cse THREADS=8 BLOCK_SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record`` at commit 33c5d73 on the same layout. Started
beside the derivative's run 3 at 03:46, it was stopped after ten minutes,
when the machine's used memory reached 44.3 GB of 47 GB with both runs in
extraction and timing, and started again at 04:25, after the derivative's
slack had passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, size, design, placement, structure, grid, equiv, crossings,
       lvs
     - pass
     - 0 to 1,169
   * - electrical, parasitics, slack, corners, macros, rtl
     - pass: setup +1.1 ps (func, SS), hold +12.5 ps (func and shift, FF),
       shift setup +420.0 ps (SS)
     - 2,735 to 3,550
   * - exceptions, clocks, constrained, sdc, bench, coverage
     - pass; the bench's twelve runs
     - 6,457 to 6,762

At 06:52, power, ir, routing, gatesim, drc, mutants and the record had
not reported, so the run had no verdict when this record was written, and
the shift run and the project's checks that ``make signoff`` runs after it
had not started.

Beside the runs, ``make ci-equiv BLOCK=cse`` proved the routed netlist
equal to the RTL (the equivalence checker's exit 0, 88 s), and ``make
ci-early BLOCK=cse`` passed its five early checks on the placed layout (10
min); ``make ci-equiv BLOCK=cse64`` passed as well.
