t04: top with the 32-entry partition
====================================

The partition of p06 is 149.58 x 75.87 um, so the top's die grew to 186.95 x 727.11 um by the same
bands, channels and margins (Layout flow, Top floorplan).

.. code-block:: text

   setup wns -345.2 ps, tns -21419.3 ps
   -345.2   762.2    18      u_occupancy_hub.occ_free[16]$_DFF_P_/QN                      u_pipe0/occ_free[16]
   -289.6   815.6    15      u_pipe6/init_done                                            dep6_ready
   -263.7   904.1    21      u_credit_tracker.g_dest[42].level[1]$_DFF_P_/QN              u_pipe7/cong_level[127]
   -249.0   1284.1   32      u_pipe0/occ_sub[2]                                           u_occupancy_hub.removed[9]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - t02
     - t04
   * - die
     - 169.94 x 660.15 um
     - 186.95 x 727.11 um
   * - setup WNS at SS
     - -363.5 ps
     - -345.2 ps
   * - setup TNS
     - -20,390 ps
     - -21,419 ps
   * - failing endpoints
     - 368
     - 364

The top misses on its long wires: the free count and the occupancy reports between the hub and the
far pipes, the congestion levels into pipes 6 and 7, and the ready gating of the skid buffers with
each partition's ``init_done``. These are left for the top's own closure; no clock tree was built.
