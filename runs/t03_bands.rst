t03: placement bands at the top, rejected
=========================================

We held the registers of the credit tracker and skid buffers in the north band (24.84 um), those of
the AHB slave and register block in the south band, and those of the occupancy hub in the east spine
at mid-height, with inclusive regions; the logic between them was free. Each variant was worse than
t02, and the flow went back to it.

.. list-table::
   :header-rows: 1

   * - regions
     - setup WNS
     - setup TNS
     - failing endpoints
   * - none (t02)
     - -363.5 ps
     - -20,390 ps
     - 368
   * - north, south and hub
     - -770.0 ps
     - -602,352 ps
     - 2,310
   * - hub only
     - -543.7 ps
     - -328,073 ps
     - 1,401
   * - north (with the congestion thresholds) and hub
     - -698.1 ps
     - -509,960 ps
     - 2,043

.. code-block:: text

   -770.0   1815.0   41      u_register_block.g_threshold[0].value[15]$_DFFE_PP_/QN       u_credit_tracker.g_dest[8].level[1]$_DFF_P_/D
   -696.1   768   u_credit_tracker.g_dest[*].change[*]$_DFF_P_/D

Two causes showed. The congestion thresholds live in the register block, so holding that in the south
band put them 650 um from the level compare in the tracker. And the tracker, some 2,700 named cells
with their logic, does not fit a band 25 um deep at a density that leaves room for timing repair: its
768 change registers, which take the eight-departure sum of each destination, then missed by up to
700 ps. Even the hub alone moved the tracker's placement enough to lose 180 ps there. The tracker's
area, and whether the thresholds should sit beside it, need settling before the top's bands are sized.
