Sign-off run 2 of cse64: closure pass 4
=======================================

``make signoff BLOCK=cse64 SIGNOFF_FLAGS=--record THREADS=8`` (sign-off at
``-j 4``, ``BLOCK_SIGNOFF_CORES`` of ``blocks/cse64.mk``) judged the layout
of closure pass 4 (``cse64_layout_3.rst``) from commit 5d17890, the commit
that also dropped the pending rows of slack and electrical. The build
folder held that pass, built at a17274e; the commit between changed the
pending list only. The hand-off views were being written beside the run
for most of its time, and a CI run was started and stopped again after
ten minutes, which raised the load to 22 for a while; the run had no
time-out.

The functional run took 3 h 15 min (11,676 s) and ended::

  SIGNOFF PASS cse64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record wrote 22 figures to ``runs/signoff.csv``. Five changed against
sign-off run 1: setup -23.7 to +10.7 ps, hold +7.1 to +8.2 ps, power 126.3
to 127.5 mW, cell area 21,288 to 22,371 um2 and wire length 1.738 to
1.693 m.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - lock, size, placement, structure, design, grid, equiv, crossings,
       lvs, macros, rtl, coverage
     - pass; the design has 102,001 of the 220,000 cells planned
     - 0 to 2,708
   * - parasitics, electrical, slack, corners
     - pass: setup +10.7 ps (func, SS), hold +8.2 ps (func and shift, FF);
       every slew, load and fanout within its limit, the group mux selects
       and scan enables included
     - 3,078 to 3,085
   * - bench, power, ir
     - pass: 127.5 mW at the functional peak, IR VDD 1.32%, VSS 1.68%
       (limit 2.4%, estimates)
     - 3,141 to 4,621
   * - exceptions, constrained, clocks, sdc
     - pass: port skew 27.4 ps (limit 37.0), clock slew 27.0 ps at TT
       (limit 60), clock skew 53.3 ps
     - 7,211 to 7,215
   * - routing
     - pass, 0 router violations
     - 8,700
   * - gatesim
     - pass, 24 of 24
     - 9,969
   * - drc
     - pass, 0 violations
     - 11,510
   * - mutants
     - pass on the final bench: 100% and control mutants 95.0%; survivor 99
       (a path-table write enable term that no port shows)
     - 11,676
   * - goals
     - pass: die 82,690 um2 (goal at most 82,691), sweep capture
       15,412.7 ns, 448 cycles an iteration
     - 0

The shift mode's power and IR then ran on the same layout as a second,
partial run (``--only power,ir`` at the shift window, ``SIGNOFF PARTIAL``,
both passing): 87.2 mW, VDD 0.72% and VSS 0.77%. Both modes' drop maps:

.. image:: cse64_signoff_2_drop_func.png
   :width: 600

.. image:: cse64_signoff_2_drop_shift.png
   :width: 600

The project's checks then passed on the same layout, the whole make
target ending at 06:10 after 3 h 53 min:

- Vt (SLVT 9.6%), scan (72 chains, 18 a group, longest 378, groups of
  6,798 to 6,799 flops), utilization (63.4%), floorplan, and the flow's own
  timing (setup +12.6 ps at SS, hold +9.9 ps at FF, 0 router markers);
- the spread and shift-hold script with the run's parasitics: spread 54.7,
  44.4, 46.1 and 47.7 ps at SS and 21.7, 29.3, 36.1 and 29.2 ps at FF in
  groups 0 to 3, every group's flop count equal to the chain list; shift
  hold within each group +8.2, +9.1, +9.1 and +10.0 ps at FF, into the next
  group at least +7,506 ps and into the group before at least +2,510 ps;
- the stage paths (bus port to stage 1: +23.4 ps setup at SS, +17.4 ps
  hold at FF);
- the chain simulation on the routed netlist, seeds 1 and 2, on 72 chains
  with the four staggered phases and capture checked through the gates;
  its four negative runs fail as they must: the chain-length fault on
  chain 70 and the test enable of gate 14 (chains 56 to 70) in group 3, the
  phase-0 gate enable tied low on chains 0 to 17, and enables raised with
  ``test_clk`` high;
- the X check and the 19 unit runs.

Exit criteria
-------------

All three are met on this layout:

1. shift hold at SS and FF within every group (worst +8.2 ps, group 0 at
   FF) and across every group boundary (at least +2,510 ps), each group's
   spread at most 54.7 ps at SS and 36.1 ps at FF, and every gated flop
   counted on its phase (6,798 to 6,799 a group, equal to the chain list);
2. the chain simulation above, with a negative run in group 3;
3. IR within 2.4% in both modes at each mode's peak: 1.68% (func) and
   0.77% (shift), estimates since the memories' model is typical only.

Hand-off
--------

``make handoff BLOCK=cse64 THREADS=4`` built every view of ``cse64_top``
from this layout and the run's parasitics and reports, and its read-back
check ended ``handoff: PASS``: 148,909 instances and 1,382 ports, the LEF at
the die (351.216 x 235.440 um) with 84 ``VDD`` and 78 ``VSS`` feed points,
every model arc within 1.36 ps of the block's own timing (tolerance 1% of
each budget), the standalone SDCs, 72 chains. Its first try failed on the
check itself: the committed SDC counts shift_clk2's budgets from a
register 0.066 ps below the mean of the registers alone, where the group's
twelve memories put sign-off's mean; commit 5d19c9e takes the mean over
registers and memories in the pins file, the hand-off SDC and the check,
with a new case. ``make handoff`` for ``cse`` passed again with that change
(model arcs within 0.72 ps). In the hand-off's own shift timing at FF the
worst hold into group 1 is +4.3 ps (``scan_in[26]``), 3.9 ps below
sign-off's worst shift hold; both pass. Looked into in a later session
(``release_3.rst``): sign-off's timer gives this port path +18.1 ps, the
flow's timer +3 to +4.3 ps with either the committed or sign-off's effective
constraints.

``make library`` merged both blocks' hand-off GDS: 291 cell names in both
blocks, none with other contents, and the library holds exactly
``cse_top`` and ``cse64_top``.
