t08: wider spine, partition nets on M4 to M7
============================================

The top (t06 netlist, placed again on the p10 partition's views) was routed against the routed partition's
views (p10) and reached its GDS with no router markers. Setup misses by 58 ps at SS after extraction.

Cause
-----

In t07 the markers lay in the first 9 um of the east spine, along its whole height. At mid-height the
detailed router had put up to 30 wires a micron on M7, where 15.6 tracks fit, and every M7 track from
167.5 to 176 um held a wire. About 420 long nets cross the spine there on M5 and M7, against some 810
tracks, so the spine as a whole was at half its capacity. Global routing, however, packed them into the
west third, next to the partitions, where it reached its adjusted capacity of 75% of the tracks in every
0.54 um gcell and reported no overflow. The east third of the spine stayed almost empty.

Once the spine was relieved, the router's remaining crowding lay in two places where nets turn: the mouths
of the channels at the spine's west edge, where about 130 nets a channel came in on M6 (95 to 115% of the
M6 tracks left by the straps), and the north band's first rows, where the nets that climb on M7 over the
partitions all turned onto M6.

.. code-block:: text

   66 at ( 167.08 705.27 ) - ( 168.48 707.02 ): more nets than tracks
   58 at ( 168.55 353.33 ) - ( 169.96 354.24 ): more nets than tracks
   46 at ( 169.91 439.62 ) - ( 171.24 440.63 ): more nets than tracks

Fix
---

- The spine is 35.64 um wide (die 204.12 x 766.26 um).
- Global routing counts a third fewer M5 and M7 tracks in the spine, and a third fewer M6 tracks in the
  north band's first 10.8 um (``spine_capacity.tcl``). A region's adjustment applies on top of the layer's
  25%.
- The partition nets and the long top nets route on M4 to M7, so M4 takes half of their horizontal wire.

.. list-table::
   :header-rows: 1

   * - attempt (judged at global route, then detailed route)
     - global route: edges over the adjusted capacity, setup WNS at SS
     - detailed route
   * - t07: spine 24.84 um, cts views
     - 53, -50.9 ps
     - 147,818 markers after 2 rounds
   * - spine 24.84 um, routed views, nothing else
     - 46, -86.3 ps
     - not run
   * - spine 24.84 um, its west 9.72 um at half the M5 and M7 tracks
     - 1,312, -229.0 ps
     - not run
   * - spine 35.64 um, M5 and M7 a third fewer in the spine
     - 881, -88.7 ps
     - down to 5,569, then rising to 120,203; stopped
   * - also M6 a third fewer in the north band's first rows
     - 898, -7.3 ps
     - down to 3,910, then rising to 72,918; stopped
   * - also long nets on M4 to M7
     - 282, -16.9 ps
     - 0 after 7 rounds, 3 min

Every edge over the adjusted capacity had free tracks. In the last run no 2 um column of the spine used
more than 70% of its M5 or M7 tracks at global route (t07: 100%).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [WARNING DRT-9860] 848 net(s) miss the layers or lengths of set_net_routing (first: _03880_); report_net_routing lists them.
   Total wire length = 862485 um.
   Total number of vias = 769091.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
     - final (extracted)
   * - setup WNS, TNS at SS
     - +27.6 ps, 0
     - -16.9 ps, -27.7 ps
     - -57.8 ps, -154.1 ps
   * - setup WNS at FF
     -
     - +258.4 ps
     - +269.4 ps
   * - hold WNS at SS, FF
     - +12.9 ps (ideal clocks)
     - +29.8 ps, +10.1 ps
     - +29.5 ps, +9.8 ps
   * - area with the partitions
     -
     -
     - 99,837 um2

The worst paths after extraction run from the partitions' occupancy outputs through nine repeaters to
``u_occupancy_hub.added[7..10]``, and to ``u_register_block.response_data[16]``. Their required time fell
by about 64 ps from global route to the extracted layout. The hub's registers are clocked at 402 ps at SS,
while a partition's registers are clocked at about 474 ps (its pin at 255 ps, plus the view's 219 ps), so
the tree below the taps now runs some 70 ps short of the partitions' latency. This is not repaired yet.

.. code-block:: text

     1    5.4   39.6  303.8  558.7 ^ u_pipe1/occ_add[6] (voq_partition)
    24   12.5   22.1   31.8 1512.2 ^ clkbuf_leaf_26_clock_trunk_8_out/Y (BUFx12_ASAP7_75t_L)
                             -57.8   slack (VIOLATED) Not checked: a sign-off run, the hold at the top against flat timing, and the
848 nets that left M4 to M7 at their pins. The specification's floorplan table still gives a spine of
24.84 um and the long nets on M5 to M7.
