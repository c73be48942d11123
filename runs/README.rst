Runs
====

Every layout run that decided something has a record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode,
with scan flops, clock gates, derates and uncertainty in. A run that stops
at placement is timed on wires estimated from the placement, before hold
repair. A routed run is timed on extracted wires, and its hold figure is the
worst over both modes at the slow and fast corners. The overflow is the
last density overflow of global placement, DRC counts the router's
violations, and area is the cell and memory area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `layout_place_1 <layout_place_1.rst>`_
     - placement
     - -263.5
     - -300.1
     - -7.8
     - 0.094
     - not routed
     - 45,958
   * - `layout_route_1 <layout_route_1.rst>`_
     - GDS
     - -155.0
     - -152.3
     - +2.3
     - 0.093
     - 0
     - 45,136
   * - `layout_route_2 <layout_route_2.rst>`_
     - GDS
     - +10.4
     - 0.0
     - +1.2
     - 0.092
     - 0
     - 45,059
   * - `layout_route_3 <layout_route_3.rst>`_
     - GDS
     - +10.8
     - 0.0
     - +6.2
     - 0.097
     - 0
     - 43,337
   * - `signoff_1 <signoff_1.rst>`_
     - sign-off
     - -3.3
     - -0.003
     - +6.2
     - 0.097
     - 0
     - 43,976
   * - `layout_route_4 <layout_route_4.rst>`_
     - GDS
     - +15.6
     - 0.0
     - +7.5
     - 0.097
     - 0
     - 44,340
   * - `signoff_2 <signoff_2.rst>`_
     - sign-off
     - +2.2
     - 0.0
     - +5.1
     - 0.097
     - 0
     - 44,343
   * - `signoff_3 <signoff_3.rst>`_
     - sign-off, recorded
     - +5.7
     - 0.0
     - +7.5
     - 0.097
     - 0
     - 44,340
   * - `release_1 <release_1.rst>`_
     - release
     - +5.7
     - 0.0
     - +7.5
     - 0.097
     - 0
     - 44,340
   * - `layout_gated_1 <layout_gated_1.rst>`_
     - GDS (pass 4)
     - +10.7
     - 0.0
     - +8.4
     - 0.093
     - 0
     - 44,413
   * - `signoff_4 <signoff_4.rst>`_
     - sign-off, recorded
     - +7.3
     - 0.0
     - +8.2
     - 0.093
     - 0
     - 44,413
   * - `release_2 <release_2.rst>`_
     - release
     - +7.3
     - 0.0
     - +8.2
     - 0.093
     - 0
     - 44,413

The derivative ``cse64`` has rows of its own below. Its area counts the
same way, on its own outline (core 80,175 um2 against 72,811).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `signoff_5 <signoff_5.rst>`_ (``cse``)
     - sign-off, recorded; power and IR at the peak run
     - +7.3
     - 0.0
     - +8.2
     - 0.093
     - 0
     - 44,413
   * - `signoff_6 <signoff_6.rst>`_ (``cse``)
     - sign-off, recorded; SIGNOFF PASS on the bench and configuration of 1.2
     - +7.3
     - 0.0
     - +8.2
     - 0.093
     - 0
     - 44,413
   * - `cse64_layout_1 <cse64_layout_1.rst>`_
     - GDS (pass d)
     - -19.3
     - -0.09
     - +9.3
     - 0.093
     - 0
     - 49,710
   * - `cse64_signoff_1 <cse64_signoff_1.rst>`_
     - sign-off, recorded (FAIL, misses listed)
     - -23.7
     - -0.35
     - +7.1
     - 0.093
     - 0
     - 49,710
   * - `cse64_layout_2 <cse64_layout_2.rst>`_ (pass 2)
     - GDS
     - -55.5
     - -14.9
     - +1.4
     - not read
     - 0
     - not read
   * - `cse64_layout_2 <cse64_layout_2.rst>`_ (pass 3)
     - GDS, partial sign-off
     - -52.6
     - -17.8
     - -61.8
     - not read
     - 0
     - not read
   * - `cse64_layout_3 <cse64_layout_3.rst>`_ (pass 4)
     - GDS
     - +12.6
     - 0.0
     - +9.9
     - not read
     - 0
     - 50,793
   * - `cse64_signoff_2 <cse64_signoff_2.rst>`_
     - sign-off
     - +10.7
     - 0.0
     - +8.2
     - not read
     - 0
     - 50,793
   * - `release_3 <release_3.rst>`_ (``cse``)
     - release 1.2, clean clone
     - +7.3
     - 0.0
     - +8.2
     - not read
     - 0
     - 44,413
   * - `release_3 <release_3.rst>`_ (``cse64``)
     - release 1.2, clean clone
     - +10.7
     - 0.0
     - +8.2
     - not read
     - 0
     - 50,793
   * - `signoff_7 <signoff_7.rst>`_ (``cse``)
     - repaired RTL, GDS; sign-off slack alone
     - +1.1
     - 0.0
     - +12.5
     - 0.093
     - 0
     - 44,111
   * - `cse64_signoff_3 <cse64_signoff_3.rst>`_
     - repaired RTL, GDS; sign-off slack alone
     - +10.5
     - 0.0
     - +6.7
     - 0.092
     - 0
     - 50,600
   * - `signoff_8 <signoff_8.rst>`_ (``cse``)
     - sign-off, recorded; SIGNOFF PASS on the repaired RTL
     - +1.1
     - 0.0
     - +12.5
     - 0.093
     - 0
     - 44,111
   * - `cse64_signoff_4 <cse64_signoff_4.rst>`_
     - routed mend, GDS; sign-off
     - +8.4
     - 0.0
     - +6.9
     - 0.092
     - 0
     - 50,600

``cse64_clock_1.rst`` records the tries of the derivative's clock trees at
the clock-tree stage that chose the distribution of passes 2 to 4.

``cse64_sizing_1.rst`` records the derivative's first synthesis.

``power_peak_1.rst`` records power and IR of the release 1.0 layout taken
at each mode's peak, the window that the bench's figures bracket. It is no
layout run, so it has no row above.

``signoff_7_units.png`` and ``cse64_signoff_3_units.png`` show the layouts
of the repaired RTL with their standard cells coloured by unit, drawn by
``make layout-unit-picture`` from the final database. The mend stage of
``cse64_signoff_4`` moved 31 gate copies by 15 um at most and left the rest
of that picture as it is.

``signoff_8_drop_func.png`` and ``signoff_8_drop_shift.png`` are the static
IR drop maps of ``cse`` in sign-off run 8, and ``cse64_signoff_4_drop_func.png``
and ``cse64_signoff_4_drop_shift.png`` those of ``cse64`` in its run 4, drawn
by ``scripts/drop_map.py`` from the runs' voltages, ``VDD`` left and ``VSS``
right.

``layout_units.png`` shows the release 1.1 layout (pass 4 of layout_gated_1,
the layout of signoff_4) with its standard cells coloured by unit, drawn by
``make layout-unit-picture`` from the final database. The capture logic
stands in the west strip, the store logic between and beside the store
macros, the extractor beside the table macros in the east, and the ring
node and registers in the west third of the middle channel. The three
through-bus stages stand along the west edge, in the middle channel and
along the east edge.
