Runs
====

Every layout run that decided something has a record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode,
with scan flops, clock gates, derates and uncertainty in, on wires estimated
from the placement. Hold is the worst hold slack before hold repair. The
overflow is the last density overflow of global placement, and area is the
cell and memory area that the placer reports.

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
