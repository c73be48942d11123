Routed mend and sign-off run 4 of cse64
=======================================

Sign-off run 3's layout failed the project's floorplan check: the group-1
copy of lane 26's dump gate stood at (54.216, 85.590) um, 0.07 um below the
lane channel's band. The scan stage gives a clock gate one copy for each
further scan group that it clocks, after the placement regions exist, so a
copy joins no region and the legalizer may leave it outside its original's.

Mend
----

The new mend stage (``flow/mend.tcl``), which ``blocks/cse64.mk`` lists
between eco and finish, ran on the routed database of run 3 with
``THREADS=8``. Of the 53 gate copies, 31 stood outside their original's
region (7 of the lane channel, 24 of the path table's region). Each joined
that region and was legalized into it with every other cell locked, 9.0 um
from where it stood on average and 14.7 um at most. The fill was taken out
and placed again, and the 95 nets of the moved copies were routed again,
with no router violation. The stage took about two minutes. Two later
runs of it, after a comment change and after a change that lets a block
with nothing to move keep its database, moved the same copies and wrote
the same database.

::

  u_core.u_lanes.g_lane\[26\].u_lane.u_dump_gate.u_icg_group1 ICGx2_ASAP7_75t_L:
    (54.216, 85.590) -> (54.216, 87.480) um, region lanes, 0.000 um outside

.. list-table::
   :header-rows: 1

   * - flow's timing, routed and filled
     - run 3's layout
     - mended
   * - setup at SS (func, shift)
     - +3.6 ps, +368.6 ps
     - +3.6 ps, +368.6 ps
   * - hold at FF (func, shift)
     - +9.6 ps, +9.6 ps
     - +9.1 ps, +9.1 ps
   * - slew and load misses
     - 0
     - 0

The project's floorplan, Vt (SLVT 8.6%), scan (groups of 6,799 to 6,800
flops, longest chain 378), utilization (63.1%) and flow checks pass on the
final DEF.

``cse``'s routed layout has 24 of 45 copies outside their original's region,
but its floorplan check passes, so it lists no mend stage.

Sign-off run 4
--------------

``make signoff BLOCK=cse64 THREADS=8 BLOCK_SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record`` at commit 6d7e1c9 on the mended layout started at
10:25, beside the last part of ``cse``'s run 8 (its gate-level runs,
power and IR), which had passed its slack. The functional run took 3 h 25
min (12,272 s) and ended::

  SIGNOFF PASS cse64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=126.38 ... setup_slack_ns=0.008376 hold_slack_ns=0.006895 ...

Its ``--record`` wrote the 22 figures of ``cse64`` into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, size, design, placement, structure, grid, bench, coverage,
       equiv, crossings, lvs, macros, rtl
     - pass
     - 0 to 3,011
   * - parasitics, electrical, slack, corners
     - pass: setup +8.4 ps (func, SS, ``scan_in[28]`` into a lane, with
       ``path_ready`` into the path output within 0.1 ps), hold +6.9 ps
       (func, FF) and +8.3 ps (shift, FF)
     - 3,168 to 3,208
   * - exceptions, clocks, constrained, sdc, power, routing
     - pass; 63.7 mW outside the memories at the functional peak
       (``scripts/power_units.py``, est.), of which the lanes take 16.7 mW,
       the clock tree 10.8 mW and other buffers 10.3 mW
     - 9,531 to 10,030
   * - ir
     - pass: ``VDD`` 12.2 mV (1.74%), ``VSS`` 13.4 mV (1.92%) at the
       functional peak (limit 2.4%, est.), as in run 3
     - 11,273
   * - drc, mutants, gatesim
     - pass; the deck ran on 173 of the die's 864 windows; mutants: of 30
       over all modules 27 caught, 2 hung and 1 survived, of 20 in control
       logic 19 caught and 1 survived; gatesim 24 of 24 items
     - 12,142 to 12,272

The two survivors are 24 of the draw over all modules (``phase_count[1]``
stuck at 1 in the divider's phase compare, so a phase pulses in the wrong
counter states or never) and
99 of the control draw (the write term of path table entry 11's gate
enable stuck at 1), which survived release 1.2's run too. Applied by hand
to a scratch copy of the RTL, mutant 24 fails both clock control unit runs
(``clock-ctrl``: 4 of 49 checks, ``clock-ctrl-idle``: 1 of 3), and mutant
99 fails the new path table unit run (375 wrong reads). Sign-off counts
only the engine bench, so both stay survivors in its score.

Against run 3 on the unmended layout, setup fell from +10.5 to +8.4 ps on
the same port paths, and hold rose from +6.7 to +6.9 ps (func, FF) and
from +8.1 to +8.3 ps (shift, FF).

Shift mode, project checks and hand-off
---------------------------------------

The shift run (``--only power,ir`` in the shift mode) ended ``SIGNOFF
PARTIAL`` with both passing: 87.2 mW, ``VDD`` 3.1 mV (0.44%), ``VSS`` 3.9
mV (0.56%), against 0.72% and 0.77% on release 1.2's layout with the
shorter bump list. The make target then ran the project's checks, all of
which passed, and ended at 14:52 with exit 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt, scan, utilization, floorplan, flow
     - SLVT 8.6%; groups of 6,799 to 6,800 flops, longest chain 378;
       63.1%; pass; pass
   * - spread (``make spread-final``)
     - 37.7, 37.2, 49.2 and 49.6 ps at SS, 32.4, 35.7, 32.3 and 33.7 ps at
       FF; shift hold within groups at least +25.7 ps (SS) and +8.3 ps
       (FF), across groups at least +2,495.9 ps (FF)
   * - stage paths (``make paths-final``)
     - setup at least +14.8 ps (SS), hold at least +13.3 ps (FF, the
       search's running maximum)
   * - chain simulation on the routed netlist
     - seeds 1 and 2 pass; the four negative runs fail as they must
   * - X check, unit runs
     - pass; 21 of 21

``make handoff BLOCK=cse64 THREADS=4`` ended ``handoff: PASS`` (models
within 1.28 ps of the block's own timing on every sampled path, the LEF
with 36 ``VDD`` and 34 ``VSS`` shapes over the 100 and 90 feed points), and
``make library`` passed with both blocks' hand-off GDS.
