Release 1.1
===========

Release 1.1 is commit 0b6ed6f. Its build folder held the gated layout of
pass 4 of ``layout_gated_1.rst``, built from the committed scripts, in which:

1. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit e8e9c87 ran
   the whole sign-off run (SIGNOFF PASS, 28 passed), the shift-mode power
   and IR run, the drop maps and the project's checks, all passing (sign-off
   run 4, ``signoff_4.rst``); commit 0b6ed6f committed its
   ``runs/signoff.csv``, and the commits between changed documents and the
   power split script only;
2. ``signoff run signoff/cse.toml --release --out build/signoff/release``
   ran at 0b6ed6f, with the lock beside the checkout;
3. ``make handoff THREADS=4`` built every view beside it; its read-back
   check failed once on the check itself (``test_clk`` has two registers
   0.2 ps apart, and the check wanted the reference register within
   0.05 ps of their mean), which commit f5f1afa mended, and then ended
   ``handoff: PASS``.

The release run took 76 minutes and ended::

  SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside the checks of sign-off run 4 it judged the lock (``0 of 3 locked
files are missing or changed``) and the record (21 items, every recorded
figure within its tolerance of ``runs/signoff.csv``). Its figures equal
those of sign-off run 4: setup +7.3 ps (func, SS), hold +8.2 ps (func, FF),
power 102.2 mW (est.), of which 38.7 mW outside the memories, IR 1.80%
(VSS, func, est.), clock skew 48.4 ps, port skew 23.2 ps (shift_clk3 at SS;
22.3 ps on ``clk``), mutants 93.3% and control mutants 85.0%, 0 router and
0 DRC violations.

Exit criteria
-------------

The three exit criteria were measured on this layout in sign-off run 4,
whose build the release run judged:

1. shift hold at SS and FF within every group (worst +9.2 ps, group 0 at
   FF) and across every group boundary (at least +2,508 ps), and the spread
   of each group's shift clock at most 53.0 ps at SS and 34.6 ps at FF, with
   every gated flop on its phase (4,963 a group, equal to the chain list);
2. the chain simulation on the routed netlist with the four staggered
   phases, seeds 1 and 2, with capture checked through the 171 gates, and
   the four negative runs failing as they must;
3. IR within 2.4% on both rails in both modes at each mode's peak: 1.80%
   (func) and 0.70% (shift), estimates.

The hand-off's own timing read the same per-group shift hold and spread from
the same database.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.0
   * - power outside the memories at the functional peak
     - 38.7 mW (at most 49.4)
     - 65.9 mW
   * - clk mean arrival and spread at its registers, SS
     - 478.9 ps, 48.5 ps
     - 424.1 ps, 42.6 ps
   * - clk mean arrival and spread at its registers, FF
     - 292.9 ps, 31.9 ps
     - 263.1 ps, 26.5 ps
   * - gated flops
     - 14,076 of 19,854 (70.9%)
     - none

The arrivals come from ``scripts/clock_arrival.tcl`` in ``make handoff``,
one corner a session. Every other release 1.0 target holds; the table of
``signoff_4.rst`` gives both releases side by side.

Not rebuilt
-----------

The record run and the release run judged a build made in the session's
build folder from the committed scripts, not a rebuild from a clean
checkout. The CI run from a clean clone rebuilt the flow through detailed
routing and proved the routed netlist equal to the RTL.
