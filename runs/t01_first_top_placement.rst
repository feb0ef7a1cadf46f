t01: first placement of the top
===============================

The top was synthesized with the partition as a black box (its slow timing view and LEF, written from
the placed partition of p04) and placed with the eight partitions in one column. Timing is at SS with
ideal clocks, the partitions seen through their views.

.. code-block:: text

   setup wns -458.4 ps, tns -99187.5 ps
   -458.4   1135.3   25      u_credit_tracker.g_dest[40].level[0]$_DFF_P_/QN              u_pipe7/cong_level[120]
   -386.2   788.1    18      u_occupancy_hub.occ_free[8]$_DFF_P_/QN                       u_pipe0/occ_free[8]
   -381.5   907.5    18      u_pipe7/init_done                                            dep7_ready

Synthesis gave 25,319 cells of the top's own, 3,369 of them registers, in 3,638 um2, against the
plan's 14,000 cells. The failing paths
are the long wires of the broadcasts: 972 endpoints, 75 of them congestion levels into pipe 7 and
22 the free count into pipe 0. The worst path is a chain of 23 BUFx2 repeaters, about 45 ps each,
over some 600 um. The estimate prices every signal wire at the platform's mean of the lower layers.

The first run also stopped twice on its own checks, as it should: the macro derate named
``fakeregfile_128x64``, which the top sees only through the partitions' views, and ``check_setup``
found the reset pins without an input delay and the base revision's tied mark bit open at the
decision ports. The derate now applies only where the macro is in the design, the resets have an
input delay of 0 beside their bound, and the flow holds the mark bit low.
