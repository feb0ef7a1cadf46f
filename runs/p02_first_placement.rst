p02: first placement of the partition
=====================================

The first placement used the plan's outline of 150 x 75 um with the macros on the south edge, 16 um
channels and halos of 1 um. The flow ran from the netlist to detailed placement in 25 s on 8 threads.

.. code-block:: text

   setup wns -6.2 ps, tns -6.2 ps
   hold wns 1.3 ps, tns 0.0 ps
   -6.2     487.2    4       core_rst_n                                                   dep_ready
   36.1     1016.6   24      occ_free[10]                                                 u_arrival.limit_p3[19]$_SDFF_PP0_/D

Two faults showed.

- The only failing path ran from ``core_rst_n``, in the middle of the north edge, to ``dep_ready``
  at its west end: 81 ps of budget for an input buffer, an AND gate and an output buffer.
- The tap step dropped every row piece in the channels. Row ends snap inwards to the site grid, so a
  16 um channel less two halos held pieces of 13.99 um, under the 14 um minimum. Only 278 rows were
  left, none of them beside a macro pin edge.

Both were mended in p03.

.. list-table::
   :header-rows: 1

   * - figure
     - p02
   * - setup WNS at SS
     - -6.2 ps
   * - row pieces
     - 278
   * - area, utilization of 150 x 75 um
     - 4,015 um2, 36%

Not checked here: clock tree, routing, and hold after repair.
