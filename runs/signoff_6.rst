Sign-off run 6 of cse: the released layout on the bench and configuration of 1.2
===============================================================================

``make signoff BLOCK=cse SIGNOFF_FLAGS=--record THREADS=8
BLOCK_SIGNOFF_CORES=4`` judged the released layout of ``cse`` from a
checkout of commit bce82e6, with the bench of the derivative's first part
(its new checks and the peak run) and the configuration's patience of 6.
Its layout is the one of release 1.1: the per-block build gives its final
DEF and routed netlist byte for byte (``runs/cse64_layout_1.rst``). The
machine also ran the derivative's layout runs at eight threads for most of
the time.

The functional run took 3 h 32 min (12,715 s), the whole make target 4 h,
and the functional run ended::

  SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record wrote 22 figures to ``runs/signoff.csv``. Four are new
(timed endpoints 86,719, 16 exceptions over 3,089 endpoints, longest
max-delay bound 11.24 ns); the others equal those of sign-off runs 4 and 5:
setup +7.3 ps (func, SS), hold +8.2 ps (func, FF), power 100.6 mW at the
functional peak, 51,501 ns of sweep capture and 448 cycles an iteration.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, placement, size, structure, design, grid
     - pass
     - 0 to 144
   * - crossings, equiv, lvs, coverage
     - pass
     - 518 to 2,052
   * - parasitics, electrical, slack, corners, bench, macros, rtl
     - pass
     - 2,418 to 3,838
   * - exceptions, clocks, constrained, sdc
     - pass (these had timed out in run 5)
     - 6,050 to 6,052
   * - power, ir
     - pass: 100.6 mW, VDD 1.43%, VSS 1.79% at the functional peak
     - 6,402 and 7,410
   * - routing
     - pass
     - 8,540
   * - gatesim
     - pass, 24 of 24 (had not finished in the rerun of run 5)
     - 11,060
   * - drc, mutants
     - pass (mutants on the final bench)
     - 12,184 and 12,715

The shift mode's power and IR ran on the same layout as a second, partial
run (``--only power,ir`` at the shift window): 82.3 mW, VDD 0.66% and VSS
0.70% (both estimates, since the SRAM model is typical only).

The project's checks then passed on the same layout: Vt (SLVT 10.3%), scan,
utilization and floorplan; the flow's own timing (setup +10.6 ps, hold
+8.4 ps at FF); the shift clock spread of 53.0, 42.2, 36.9, 41.6 ps at SS
and 34.6, 22.9, 24.0, 24.9 ps at FF with every group's flop count equal to
the chain list, shift hold met within every group (worst +9.2 ps at FF,
group 0) and across every boundary (at least +2,508 ps); the chain
simulation on the routed netlist with seeds 1 and 2, with its four negative
runs failing as they must; the X check and the 19 unit runs.

These close the items of run 5: ``cse`` is signed off again on this tree's
bench and configuration, and its shift power is taken with the new bench.
