Sign-off run 1: the first whole run, LANES 16
=============================================

The installed sign-off command ran every check on layout run 3 (commit
eeb26e1 with the bumps regenerated from its final DEF), in about 80
minutes. The verdict was SIGNOFF FAIL: 24 checks passed and mutants,
crossings, slack, electrical and record failed. Every failing item stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 84,207
   * - setup slack, func at SS / FF / TT (ps)
     - -3.3 / +134.4 / +89.3
   * - setup slack, shift at SS / FF (ps)
     - +396.6 / +806.6
   * - hold slack, worst (ps)
     - +6.2 (func and shift at FF)
   * - clock skew / port skew (ps)
     - 38.6 / 21.0
   * - clock slew at typical (ps)
     - 37.9
   * - power, functional workload (mW)
     - 67.5 (macros 3.5)
   * - static IR drop (%)
     - 2.16, without the specified macro power
   * - utilization
     - 60.8%
   * - router violations
     - 0

Lines from the report::

  FAIL  slack        fail setup/func/SS: -0.003287 ns, scan_in[25] to u_table.table_data[381]$_DFFE_PP_/SI
  FAIL  electrical   fail slew/func/SS: 37 pins over; worst rebuffer5997/A 0.4419 ns (at most 0.32)
                     fail port_buffers: 26 ports meet logic with no buffer or pad between
  FAIL  crossings    fail qualified/*u_bridge.request_write: scan_out[6] takes u_ring_node.u_bridge.request_address
  ERROR mutants      with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
  ERROR record       runs/signoff.csv has no row for cse

The bench, coverage, gate simulation, equivalence, RTL comparison, DRC,
LVS, routing, placement, grid, power and IR checks passed. The IR figure is
not a pass of the target: the run counted only Liberty's 3.5 mW for the 20
SRAMs because ``macro_mw`` was not set, against the 60 mW that the
specification adds. The setting is now in signoff/cse.toml, and the power
and IR checks were not run again before the session ended.

The project's own checks on the same final DEF: SLVT 10.6% of instances
(limit 28%), groups of 4,959 flops each, longest chain 414 (limit 450),
utilization 60.8%, floorplan check passed, flow check passed, and the chain
simulation passed on this netlist (2 seeds). The shift-clock spread and the
shift-mode power and IR variant were not run.
