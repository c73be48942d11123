Release 1.0
===========

Release 1.0 is commit 12b887c. Its checkout was a clean clone made at
commit fd52eed with an empty build folder, in which:

1. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at fd52eed rebuilt
   synthesis and every layout stage to the GDS, ran the whole sign-off run
   (SIGNOFF PASS, 27 passed), the shift-mode power and IR run, the drop maps
   and the project's checks, all passing (sign-off run 3,
   ``signoff_3.rst``);
2. ``make handoff THREADS=8`` built every view; its read-back check failed
   on two faults of the check itself (the chain list's new format, and a
   flat 8 ps tolerance for output arcs, which the ring outputs' 10.3 ps
   difference at SS exceeded), which commit 12b887c mended;
3. the clone was brought to 12b887c, which changed only records, the
   review table and the hand-off check, so no stage of the build ran again;
   ``make handoff`` then ran the check alone and ended ``handoff: PASS``;
4. ``signoff run signoff/cse.toml --release --out build/signoff/release``
   ran from that checkout, with the lock beside it.

The release run took 69 minutes and ended::

  SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside sign-off run 3 it also judged the lock (``0 of 1 locked files are
missing or changed``) and the record (all 19 recorded figures within 2% of
``runs/signoff.csv``). Its figures equal those of sign-off run 3: setup
+5.7 ps (func, SS), hold +7.5 ps (func and shift, FF), shift setup
+411.9 ps (SS), power 128.0 mW (est.), IR 1.93% (VSS, func, est.), clock
skew 42.6 ps, port skew 16.9 ps, utilization 60.9%, mutants 93.3% and
control mutants 100%, 0 router and 0 DRC violations, die 75,209.5 um2 and
448 iteration cycles against the goals of 75,210 um2 and 800 cycles.

Exit criteria
-------------

The three exit criteria were measured on this layout in sign-off run 3,
whose build the release run judged:

1. shift hold at SS and FF within every group (worst +7.5 ps, group 0 at
   FF) and across every group boundary (at least +7,512 ps), and the spread
   of each group's shift clock at most 42.6 ps at SS and 25.8 ps at FF;
2. the chain simulation on the routed netlist with the four staggered
   phases, seeds 1 and 2;
3. IR within 2.4% on both rails in both modes: 1.93% (func) and 1.24%
   (shift), estimates.

The hand-off's own timing (``make handoff``) read the same per-group shift
hold and spread from the same database.

Chain bench negative runs
-------------------------

After the release run, ``make sim-chains-negative`` (commit b7a9a50) ran
on the release netlist in a separate build folder, and all three planted
faults failed as they must: a chain length off by one (mismatches on chain
17 only), the enables raised with ``test_clk`` high (hold mismatches), and
the phase-0 gate enable tied to 0 (load mismatches on exactly chains 0 to
11). The last is the fault of mutant survivors 23 and 24.

Not run
-------

The release run does not rebuild the layout. The flow was not run again at
12b887c; the build that it judged came from fd52eed, whose layout inputs
12b887c does not change.
