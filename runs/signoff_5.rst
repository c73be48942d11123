Sign-off run 5 of cse: power and IR at the peak run
===================================================

The functional power and IR of release 1.1 were taken over the workload's
capture window, which also holds the extractions and a lost reference
period at each beam change. Both configurations now take them from the run
``+test=func_peak``, in which every beam's windows integrate back to back
with a sample pair on every cycle and the through-bus at 50% toggle, between
the figures ``peak_start_ns`` and ``peak_end_ns`` (69,471.6 to 468,408.5 ns
at LANES 16). ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on the
released layout, whose final DEF and netlist the per-block build gave byte
for byte (``runs/cse64_layout_1.rst``), from commit ea9691f.

.. list-table::
   :header-rows: 1

   * - figure
     - capture window (sign-off run 4)
     - peak run (this run)
   * - power
     - 102.2 mW
     - 100.6 mW
   * - outside the memories
     - 38.7 mW
     - 38.0 mW
   * - lanes, broadcast and ingest
     - not split
     - 6.4 mW
   * - clock power, leakage
     - not split
     - 10.1 mW, 2.8 mW
   * - IR drop, VDD and VSS
     - 1.44%, 1.80%
     - 1.43%, 1.79% (12.5 mV)
   * - sweep capture time
     - not printed
     - 51,501 ns

At LANES 16 the lanes are a small part of the block, and the peak run gives
slightly less power than the capture window, whose extractions keep the
search, the store channels and the path table busy. The drop does not move.
The figures rest on the typical-only memory model and are estimates. The run
recorded 18 figures in ``runs/signoff.csv``.

The run ended SIGNOFF FAIL on time-outs, not on the design. The machine was
shared with two layout runs, a CI run and a sign-off run of the derivative
(load about 25 on 15 cores). The constraint audit behind the sdc,
exceptions, constrained and clocks checks had not finished after 60
minutes, and gate-level simulation of the table run had no verdict after 20
minutes. Every other check passed:
setup +7.3 ps at SS and hold +8.2 ps at FF, as in sign-off run 4, equiv,
rtl, DRC, LVS, mutants (93.3% and 85.0% on the bench of that commit) and IR.

The failed checks were run again alone on the same layout, with the
configuration's patience raised from the default 3 to 6 and ``-j 3``
(``signoff run signoff/cse.toml --only sdc,exceptions,constrained,clocks,gatesim
--record``). The constraint audit took 112 minutes of its 120 and sdc,
exceptions, constrained and clocks passed (clocks 22 of 22). Gate-level
simulation had not finished 2 h 10 min into the run, at the end of the
session, and the run was stopped before it wrote its record, so gatesim of
this layout stands on sign-off run 4, on the identical layout and the bench
of that time.

The shift mode (``-D mode=shift``, ``--only power,ir``) and the project's
own checks did not run after the failure in ``make signoff``; the shift power run was to follow the rerun and did not
run, so the shift figures of ``cse`` stand from sign-off run 4, as do the
project's checks of this layout, on the identical layout.
