Sign-off run 2: first whole pass
================================

The whole sign-off run was made from commit 6102c4e on the quick2 layout of
layout run 4, with power.macro_mw at 3 mW for every memory, and ended::

  SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 59 minutes. It was made with ``--record`` in a scratch clone, but
its ``runs/signoff.csv`` was not kept, because the layout and the bench
changed after it (the routed setup repair with 15 ps in hand, the chain
ends, and the runs that catch four mutant survivors). The record of the
release layout is signoff_3.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_1
     - signoff_2
   * - setup, func at SS (ps)
     - -3.3
     - +2.2
   * - hold, worst of both modes at SS, TT and FF (ps)
     - +6.2
     - +5.1 (func at FF)
   * - setup, shift at SS (ps)
     - +396.6
     - +518.5
   * - slew misses at SS
     - 37
     - 0
   * - ports without a buffer
     - 26
     - 0
   * - power, func (mW)
     - 67.5 (3.5 of it in the memories)
     - 127.7 (63.5 in the memories)
   * - IR drop, worst rail
     - 2.16% (memories left out)
     - 1.97% (VSS 13.8 mV; VDD 1.80%)
   * - mutants, control mutants
     - could not run
     - 86.7%, 90.0%
   * - clock skew, port skew (ps)
     - 38.6, 21.0
     - 40.3, 21.8
   * - utilization
     - 60.8%
     - 60.9%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Every memory is counted at 3 mW, because the store and table memories are
the one master ``fakeram_256x128`` and macro_mw is given a master. The four
table memories are specified at 1 mW, so the IR figure overstates their
share by 8 mW in all and is on the safe side. The memories' power and
timing rest on their typical-only model, so the power, IR and memory path
figures are estimates.

The IR run's worst VSS drop lies at the row ends just below the north
memory row, at about (94.5, 137.7) um, where several clock leaf buffers
stand together.
The shift-mode power and IR variant, the shift spread and the chain
simulation were not run on this layout.
