Layout run 2: the pipelined store and extractor at LANES 32
===========================================================

The run was made from commit 70ac6fe, a clean checkout, with 12 threads,
through every stage to the GDS. It carries the store and extractor changes
that run 1 asked for: deltas and bank controls registered in each channel,
the add split from the saturation, the multiplier products and the angle
score sums over two stages.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after synthesis
     - 92,196
     - 93,266
   * - registers
     - 19,213
     - 22,284
   * - placed WNS (ps)
     - -253.3
     - -707.2
   * - routed WNS, func at SS (ps)
     - -155.0
     - +10.4
   * - routed hold, worst scene (ps)
     - +2.3
     - +1.2
   * - router markers
     - 0
     - 0
   * - longest chain
     - 401
     - 464

The placed figure is not a logic miss. A handful of status and
configuration wires (``u_regs.cfg_span`` into the store,
``u_extractor.sweep_count`` into the register read mux) crossed the core
with slews up to 632 ps that the placed repair left, and the tree stage's
repair mended them (func at SS +3.9 ps after the tree). Routed timing is met
in both modes at both corners::

  func_slow    setup WNS     10.4 TNS        0.0   hold WNS     20.5 TNS        0.0
  func_fast    setup WNS    154.2 TNS        0.0   hold WNS      1.2 TNS        0.0
  shift_slow   setup WNS    439.7 TNS        0.0   hold WNS     20.5 TNS        0.0
  shift_fast   setup WNS    791.0 TNS        0.0   hold WNS      6.4 TNS        0.0

The pipelining added about 3,000 registers, so the 48 chains grew to 464
flops, over the limit of 450. This run decided the move to LANES 16 (see
sizing.rst), which also brings the cell count nearest the plan. No
sign-off run was made on it.
