Release 1.2
===========

Release 1.2 is commit 2e0dd4b. It carries both blocks: ``cse`` (top
``cse_top``, LANES 16, 48 chains), whose layout is that of release 1.1, and
the derivative ``cse64`` (top ``cse64_top``, LANES 64, 72 chains), whose
layout is that of closure pass 4 (``cse64_layout_3.rst``). At that commit
``runs/signoff.csv`` holds the figures that sign-off run 6 of ``cse``
(``signoff_6.rst``) and sign-off run 2 of ``cse64`` (``cse64_signoff_2.rst``)
recorded, and ``signoff/pending`` is empty.

Procedure
---------

1. ``git clone`` of the repository at 2e0dd4b into a fresh folder, with the
   lock (``signoff/cse.limits.toml`` and ``signoff/cse64.limits.toml``)
   beside the checkout, and ``build`` a link to an empty folder.
   ``signoff lock`` in the checkout: ``LOCK PASS``.
2. Both flows side by side, eight threads each (about 15 cores):
   ``make BLOCK=cse64 THREADS=8 gds`` (26 min 27 s) and
   ``make BLOCK=cse THREADS=8 gds`` (28 min 8 s), synthesis included.
3. ``make signoff BLOCK=cse64 THREADS=8 BLOCK_SIGNOFF_CORES=8
   SIGNOFF_FLAGS=--release``: the whole run with the lock and the record
   judged, then the shift mode's power and IR, the drop maps and the
   project's checks (``checks-final``, the chain simulation and its negative
   runs, the X check, the unit runs).
4. ``make signoff BLOCK=cse THREADS=8 BLOCK_SIGNOFF_CORES=12
   SIGNOFF_FLAGS=--release``, alike, started when the derivative's whole run
   had printed its verdict, so that only one whole run was going at a time
   (the derivative's shift run and project checks ran beside its start).

The cores were raised from four to eight and twelve to fit both runs into
one session; a memory sample every 30 s peaked at 26.6 GB during the
derivative's run and at 33.2 GB during the start of ``cse``'s (of 47 GB).

The rebuilt layouts equal the signed-off ones: for both blocks the final DEF
and the routed netlist are byte-identical to the build that sign-off runs 6
and 2 judged, the synthesized netlist of ``cse`` has the sha256 of release
1.1's (4b1edd63...), and each GDS is equal to the earlier one by a KLayout
layout comparison (the files differ in their time stamps only).

cse64
-----

The whole run took 1 h 58 min (7,095 s) at ``-j 8``, and ended::

  SIGNOFF PASS cse64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It judged the lock (2 of 2 items) and the record (24 of 24 items, every
figure within its tolerance of ``runs/signoff.csv``). Its figures equal sign-off
run 2's:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, record
     - pass: 0 of 2 locked files missing or changed; 24 recorded figures
       within tolerance
     - 0
   * - slack
     - setup +10.7 ps (func, SS, ``scan_in[57]`` into the path table), hold
       +8.2 ps (func and shift, FF)
     - 2,710
   * - clocks
     - clk port skew 27.4 ps at SS (limit 37.0), clock slew 27.0 ps at TT
       (limit 60)
     - 7,094
   * - power, ir
     - 127.5 mW at the functional peak (est.); IR VDD 1.32%, VSS 1.68%
       (limit 2.4%, est.)
     - 4,382, 5,440
   * - gatesim
     - 24 of 24
     - 5,192
   * - drc
     - 0 wires or cells differ between GDS and database; the deck ran 258
       rules on 173 of 864 windows
     - 6,024
   * - mutants
     - 100% (30 of 30) and control mutants 95.0% (19 of 20); survivor 99
     - 6,143
   * - goals
     - die 82,690 um2 (at most 82,691), sweep capture 15,412.7 ns, 448
       cycles an iteration
     - 0

The other checks (size, placement, structure, design, grid, bench, equiv,
coverage, crossings, lvs, macros, rtl, electrical, parasitics, corners,
routing, exceptions, constrained, sdc) passed as in sign-off run 2.

The shift run (``--only power,ir`` at the shift window) ended
``SIGNOFF PARTIAL`` with both passing: 87.2 mW, IR VDD 0.72%, VSS 0.77%.
The project's checks then passed: Vt (SLVT 9.6%), scan (groups of 6,798 to
6,799 flops), utilization 63.4%, floorplan, flow; spread 54.7, 44.4, 46.1
and 47.7 ps at SS and 21.7, 29.3, 36.1 and 29.2 ps at FF with every group's
flop count that of the chain list; shift hold within groups at least
+8.2 ps (FF) and across boundaries at least +2,510.1 ps; the chain
simulation, seeds 1 and 2, and its four negative runs failing as they must
(two in group 3); the X check; the 19 unit runs. The whole make target took
2 h 34 min (08:00 to 10:34).

cse
---

The whole run took 1 h 12 min (4,348 s) at ``-j 12``, and ended::

  SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It judged the lock (2 of 2 items) and the record (24 of 24 items; cell
area 16,011 against 16,010 um2 recorded, every other figure equal). Its
figures equal sign-off run 6's:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, record
     - pass: 0 of 2 locked files missing or changed; 24 recorded figures
       within tolerance
     - 0
   * - slack
     - setup +7.3 ps (func, SS, ``path_ready`` into the path output), hold
       +8.2 ps (func, FF), +9.2 ps (shift, FF)
     - 803
   * - clocks
     - clk port skew 22.3 ps at SS (limit 37.0), clock slew 44.8 ps at TT
       (limit 60)
     - 3,554
   * - gatesim
     - 24 of 24
     - 3,633
   * - drc
     - the deck ran 258 rules on 157 of 782 windows
     - 4,032
   * - power, ir
     - 100.6 mW at the functional peak (est.); IR VDD 1.43%, VSS 1.79%
       (limit 2.4%, est.)
     - 4,091, 4,348
   * - mutants
     - 93.3% (28 of 30) and control mutants 90.0% (18 of 20)
     - 4,267
   * - goals
     - die 75,209 um2 (at most 75,210), 448 cycles an iteration
     - 0

The other checks passed as in sign-off run 6. The shift run ended
``SIGNOFF PARTIAL`` with power and IR passing: 82.3 mW, IR VDD 0.66%, VSS
0.70%. The project's checks then passed: Vt (SLVT 10.3%), scan,
utilization 61.0%, floorplan, flow; spread 53.0, 42.2, 36.9 and 41.6 ps at
SS and 34.6, 22.9, 24.0 and 24.9 ps at FF with every group's flop count
(4,963) that of the chain list; shift hold within groups at least +9.2 ps
(FF) and across boundaries at least +2,508.1 ps;
the chain simulation, seeds 1 and 2, and its four negative runs failing as
they must; the X check; the 19 unit runs. The whole make target took 1 h 42
min (09:59 to 11:41).

Exit criteria
-------------

Both blocks meet the three exit criteria of the requirements on the rebuilt
layouts, from the runs above:

1. shift hold at SS and FF within every group (``cse64`` +8.2 ps, ``cse``
   +9.2 ps at worst, both at FF) and across every group boundary (at least
   +2,510.1 and +2,508.1 ps), each group's spread at most 54.7 ps at SS and
   36.1 ps at FF (``cse64``) and 53.0 and 34.6 ps (``cse``), every gated
   flop counted on its phase;
2. the chain simulation on the routed netlist with the four staggered
   phases, capture through the gates, seeds 1 and 2, and the four negative
   runs failing as they must (in ``cse64`` the chain-length fault on chain
   70 and the test enable of a gate on chains 56 to 70, both in group 3);
3. IR within 2.4% on both rails in both modes at each mode's peak:
   ``cse64`` 1.68% (func) and 0.77% (shift), ``cse`` 1.79% and 0.70%,
   estimates since the memories' model is typical only.

Not run in the clone
--------------------

``make handoff`` and ``make library`` were not run in the clone. They ran
in the session's own build on the same layouts, whose DEF, routed netlist
and GDS the clone reproduced: ``make handoff`` passed for both blocks and
``make library`` merged both GDS with exactly ``cse_top`` and
``cse64_top`` (``cse64_signoff_2.rst``); the hand-off scripts have not
changed since.
