Sign-off run 8 of cse: the repaired RTL signed off
==================================================

Run 7 on the layout of the repaired RTL (``signoff_7.rst``) had passed
every check it finished when the session that ran it ended. Run 8 is the
whole run again on the same layout, with nothing changed in the design,
the bench or the constraints since commit 33c5d73.

``make signoff BLOCK=cse THREADS=8 BLOCK_SIGNOFF_CORES=11
SIGNOFF_FLAGS=--record`` at commit 9f113af started at 08:21. The
derivative's mend, the first part of this block's hand-off and, from 10:25,
the derivative's run 4 ran beside it, once this run's slack had passed. A
memory sample every 30 s from 10:47 peaked at 38.9 GB of 47 GB. The
functional run took 3 h 29 min (12,562 s) and ended::

  SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=99.531 period_ns=0.7407 setup_slack_ns=0.001079 hold_slack_ns=0.012545 ...

Its ``--record`` wrote the 22 figures of ``cse`` into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, size, placement, design, structure, grid, bench, equiv,
       coverage, macros, crossings, lvs
     - pass; the bench's twelve runs took 128 s
     - 0 to 988
   * - parasitics, electrical, slack, corners, rtl
     - pass: setup +1.1 ps (func, SS, ``path_ready`` into the path
       output), hold +12.5 ps (FF)
     - 1,302 to 1,682
   * - exceptions, clocks, constrained, sdc
     - pass
     - 5,694 to 5,699
   * - routing, drc
     - pass; the deck ran on 157 of the die's 782 windows
     - 7,797, 9,570
   * - mutants
     - pass: 28 of 30 caught over all modules, 18 of 20 in control logic
       (3 proved equivalent); survivors 13, 25, 95 and 106
     - 10,263
   * - gatesim
     - pass, 24 of 24 items
     - 11,172
   * - power, ir
     - pass: 99.5 mW at the functional peak; ``VDD`` 9.9 mV (1.42%),
       ``VSS`` 14.0 mV (2.00%) against 2.4% (est.)
     - 12,027, 12,562

The four survivors are those of release 1.1's draw, renumbered where the
RTL changed (107 is now 106); ``doc/verification.rst`` gives why each
survives and which unit testbench catches 13, 25 and 95. A new path table
testbench (``cse_path_table_tb``) now reads back every bit of every entry
and fails on a copy of the RTL with mutant 13 applied. Sign-off counts only
the engine bench, so the four stay survivors in its score.

Against release 1.1's layout (sign-off run 4 and the release run), setup
fell from +7.3 to +1.1 ps and hold rose from +8.2 to +12.5 ps, the cell
area fell from 16,010.5 to 15,708.5 um2, and the functional IR drop on
``VSS`` rose from 1.80% to 2.00% (``VDD`` 1.44% to 1.42%).

Shift mode and project checks
-----------------------------

The shift run (``--only power,ir`` in the shift mode) ended ``SIGNOFF
PARTIAL`` with both passing: 81.9 mW, ``VDD`` 4.3 mV (0.62%), ``VSS`` 4.8 mV
(0.68%). The make target then ran the project's checks, all of which
passed, and ended at 12:55 with exit 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt, scan, utilization, floorplan, flow
     - SLVT 12.1%; groups of 4,963 to 4,964 flops, longest chain 414;
       60.6%; pass; pass
   * - spread (``make spread-final``)
     - 47.4, 22.0, 35.5 and 32.9 ps at SS, 39.9, 17.5, 26.0 and 20.4 ps at
       FF; shift hold within groups at least +31.0 ps (SS) and +12.5 ps
       (FF), across groups at least +2,519.3 ps (FF)
   * - stage paths (``make paths-final``)
     - every bus stage and the search's running maximum met, setup at
       least +16.1 ps (``bus_in`` into stage 1, SS), hold at least +16.9 ps
       (FF)
   * - chain simulation on the routed netlist
     - seeds 1 and 2 pass; the four negative runs fail as they must
   * - X check, unit runs
     - pass; 21 of 21

The checks-final step ran the finish stage again first, because the
finish script had changed for the derivative's mend stage (it now loads
the stage before it, which for ``cse`` is still eco). The new final DEF,
netlist and finish database are byte-identical to the ones that this run judged,
and the new GDS equals the old one in a KLayout layout comparison.

Hand-off
--------

``make handoff BLOCK=cse THREADS=4`` on this run's parasitics and reports
ended ``handoff: PASS``: the models agree with the block's own timing
within 0.73 ps on every sampled path, the SDCs read back with the
committed constraints, and the LEF gives 28 ``VDD`` and 26 ``VSS`` shapes over the 84 and 78
feed points. A first call had written every view but the IR summary while
the run was still in its gate-level runs; the second, after the finish
stage had run again, made every view again from the identical database.
``make library`` then merged both blocks' hand-off GDS and passed (327
cells, tops ``cse64_top`` and ``cse_top``, 289 shared cell names with the
same contents).
