Derivative layout: closure pass 4
=================================

Pass 4 rebuilt ``cse64`` from its first synthesis at ``THREADS=8`` on the
frozen outline, from commit a17274e (``make BLOCK=cse64 gds``). The
stages up to placement came out byte-identical to pass 3's; the clock-tree
stage and those after it changed. It is the layout that sign-off run 2 of
the derivative judged (``cse64_signoff_2.rst``).

The cause of the port misses
----------------------------

Pass 3's record put the setup misses on the port paths down to the
derates on a long clock latency. Reading the partial sign-off run's paths
again showed another cause. In the shift mode the functional ports are
timed against ``test_clk``, from the mean arrival of that clock at the
registers that it clocks directly (``constraints/shift.sdc``). Only the
clock control's phase counter is clocked by ``test_clk`` itself; every
other register hangs below a phase gate and a group mux. The tree builder
had clocked the counter 460 ps after the edge at SS, and the registers that
the ports reach about 650 ps after it, so each functional input had to be
slowed by some 200 ps to meet hold in the shift mode. The flow's hold
repair, which covers both modes, did that with up to nine buffers on each
input, about 330 ps at SS, and the same inputs then missed setup in the
functional mode (``bus_in`` into bus stage 1, ``path_ready``). Where
setup left no room, the repair stopped, and the shift-mode hold misses of
the sign-off run (-61.8 ps at SS, ``path_ready`` and ``beam_ready``)
remained.

Changes
-------

- ``clock_reference_delay`` in ``flow/clock_balance.tcl`` pads the clock
  pins of the registers that ``test_clk`` clocks directly, one BUFx2 a
  round, until their arrival lies within half a unit of the mean of the
  group clocks' registers at SS. It runs after the first balance, before
  the repairs, and again after the second balance. In pass 4 the counter
  went from 568 ps to 680 ps in six rounds against the groups' mean of
  685 ps, and to 699 ps (mean 698.9 ps) after the second balance; 14
  buffers in all. Set by ``clock_reference_clock`` in ``blocks/cse64.tcl``.
- The group mux selects get a repeater every 45 um from their driver at
  the ``scan_en`` port to the mux beside the clk pin (``flow/cts.tcl``,
  ``select_repeater_spacing``): 7, 7, 7 and 9 BUFx4 over 272 to 363 um.
  The enable nets and their new buffers stay kept from the repairs, as the
  enable trees are.

``cse`` sets neither, and its stage databases, final DEF, routed netlist
and GDS rebuilt with these scripts are byte-identical to those before.

Figures
-------

The flow's own timing: at the clock-tree stage on estimated wires, after
the ECO stage on the router's extraction. Hold is the worst over both
corners of the mode.

.. list-table::
   :header-rows: 1

   * - figure
     - pass 3
     - pass 4
   * - functional setup at SS, clock-tree stage
     - -63.0 ps (TNS -32.0 ns)
     - -46.2 ps (TNS -1.6 ns, datapath ends such as the amplitude
       divider's numerator)
   * - shift hold at SS and FF, clock-tree stage
     - -68.5 ps, -39.1 ps
     - +15.3 ps, +5.0 ps
   * - functional setup at SS, routed
     - -49.8 ps (TNS -18.4 ns)
     - +12.6 ps
   * - hold, routed, functional and shift
     - +9.7 ps, -67.2 ps
     - +9.9 ps, +9.9 ps (both at FF)
   * - hold ECO rounds needed (aim 4 ps)
     - 3, aim not reached
     - none: the routed repair left +9.9 ps
   * - shift spread at the clock-tree stage, groups 0 to 3, SS
     - 38.2, 29.4, 37.8, 29.7
     - 44.4, 27.4, 32.7, 37.6
   * - same, FF
     - 33.6, 36.9, 48.3, 30.7
     - 31.5, 34.0, 37.0, 26.5
   * - port registers from their mean at the clock-tree stage, SS and FF
     - 13.5, 15.1
     - 21.2, 19.2 (limit 30)
   * - group mux select slew at SS, routed, shift mode
     - 454 ps (sign-off)
     - 37 ps (the flow's extraction)
   * - cells without fill and taps
     - 147,436
     - 148,909
   * - clock delay buffers, hold buffers
     - 3,691, 28,120
     - 3,869, 28,435
   * - utilization (``scripts/utilization.py``)
     - not read
     - 63.4% (62% +- 1.5)
   * - router violations
     - 0
     - 0

The project's Vt, scan, utilization, floorplan and flow checks pass on
the final DEF (SLVT 9.6%, groups of 6,798 to 6,799 flops).

.. image:: cse64_layout_3.png
   :width: 600

The same layout with its standard cells coloured by unit
(``make layout-unit-picture BLOCK=cse64``):

.. image:: cse64_layout_3_units.png
   :width: 600
