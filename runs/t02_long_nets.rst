t02: long nets on M5 to M7
==========================

Every net on a partition pin, but the clock, was given the routing layers M5 to M7 before timing-driven
placement, so that repair and the estimate take their lower resistance.

.. code-block:: text

   [INFO FLW-0170] 1552 nets to the partitions routed on M5-M7
   setup wns -363.5 ps, tns -20390.0 ps
   -363.5   780.4    21      u_occupancy_hub.occ_free[11]$_DFF_P_/QN                      u_pipe0/occ_free[11]

.. list-table::
   :header-rows: 1

   * - figure
     - t01
     - t02
   * - setup WNS at SS
     - -458.4 ps
     - -363.5 ps
   * - setup TNS
     - -99,187 ps
     - -20,390 ps
   * - failing endpoints
     - 972
     - 368

The worst paths are now the free count from the hub, which the placer put in the channel between
pipes 4 and 5, to pipe 0, some 390 um away. Letting repair choose among all buffers
(``set_opt_config -disable_buffer_pruning 1``) gave -383.8 ps and 306 failing endpoints, no clear
gain, and was dropped. The occupancy lag has one spare cycle for a pipeline register on this wire.
