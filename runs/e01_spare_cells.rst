e01: spare cells in both levels
===============================

Both levels were laid out again with clusters of 20 spare cells placed and fixed in the tap stage
(``flow/common/spares.tcl``), every input on its cluster's tie-low cell. The plan is in the
specification, section Spare cells. These runs are in the working build, before the release run.

Trial and review
----------------

A trial on the final's floorplans placed 22 clusters in the partition (staggered grid of 40 by
20 um, reach 20 um outside the macro channels) and 48 in the top, in the three regions of its own
logic. A review of the plan against that trial (design review, findings M1 to M8) found that the
top's regions are released before detailed placement, so that 63 to 69 of the register block's 244
flops, skid buffers and reset registers stood beyond 20 um of every cluster, and that the partition's
macro channels hold lane logic besides hold buffers.

- The top's spares now cover every row outside the partitions and the channels between them:
  97 clusters, 58 on the grid and 39 added for reach.
- The partition's channel rows are held to a reach of 42 um, which the 22 clusters meet (farthest
  channel site 41.8 um), so the partition layout stayed byte-identical.

.. code-block:: text

   partition   spare_mix: 22 clusters, 440 cells, 0 clusters off the mix
               spare_reach: 28242 row sites sampled, farthest reached 19.678 um from a cluster
               spare_channel_reach: 5805 row sites sampled, farthest reached 41.796 um from a cluster
   top         spare_mix: 97 clusters, 1940 cells, 0 clusters off the mix
               spare_reach: 143496 row sites sampled, farthest reached 19.894 um from a cluster

Layouts with spares
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - without spares (release 1.1)
     - with spares
   * - base partition, utilization (own check, routed)
     - 48.2%
     - 48.6%
   * - final partition, utilization (own check, routed)
     - 51.5%
     - 51.99% of the 52% bound
   * - base partition, sign-off setup at SS
     - +53.4 ps (s09)
     - +78.8 ps (every check passed but the record of that figure)
   * - final partition, sign-off
     - +61.0 ps (s11)
     - +64.7 ps, SIGNOFF PASS
   * - partition spares' leakage (sign-off's power run, TT)
     -
     - 0.25 uW of the partition's 0.81 mW

The partition's 35.6 um2 of spares came with about 20 um2 more of repair and hold buffers around
them, which leaves the final partition 0.66 um2 under its bound.

Two findings of the top's sign-off
----------------------------------

The final top's first sign-off with spares read +3.6 ps of setup. Its worst path was no longer the
hub but the chain output ``scan_out[0]`` from pipe 6, in the functional mode at its 500 ps budget.

.. code-block:: text

   Endpoint: scan_out[0] (output port clocked by core_clk)
     0.2674 ^ u_pipe6/core_clk (voq_partition)
     0.8784 v u_pipe6/scan_out[0] (voq_partition)
     1.0968 v scan_out[0] (out)          6 buffers
     1.1004   data required time
     0.0036   slack (MET)

The flow's constraints after the tree gave the scan inputs and outputs nine core cycles, so repair
never saw that budget, and in release 1.1 it had met by chance. Only the scan enable keeps the nine
cycles now. At global routing of the next run the final's chain outputs were no longer among the
five worst paths.

The first metal1 stage on the rebuilt final then failed its slack check (record m01), because the
response registers' read path from the credit tracker had 33 to 62 ps in that layout. Layout now
keeps 85 ps more setup on the register block's 33 response registers (flow constraints only).

.. code-block:: text

   flow, after the ECO (SS, reserve counted)   base      final
   release 1.1                                  +36.1     +44.3 ps
   with spares, scan ports relaxed              +40.4     +45.2 ps
   scan ports at their budgets, reserve         +44.3     +43.5 ps

Not checked here
----------------

- The top's synthesized cell count moved from 26,728 to 26,785 in the final. Synthesis of the top
  reads the partition's placed timing views, which changed with the partition's layout. The spares
  enter at the floorplan and are not in the synthesized netlist.
- The whole sign-off of both levels with the final constraints is the release run's (record s18 to
  s22).
