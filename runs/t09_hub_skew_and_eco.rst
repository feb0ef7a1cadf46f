t09: skew at the occupancy hub and repair after routing
=======================================================

The top of t08 (same netlist, placement and p10 partition views) was taken again from the clock tree,
with useful skew at the occupancy hub, and then repaired once on its extracted layout. It now meets
setup and hold at SS and FF after extraction, with no router markers.

Cause
-----

The top's tree was already built on the routed partition's views in t08, since the flow takes them as
soon as they exist. The tree builder padded the hub's registers to the partitions' latency, but it did so
on estimated clock wires. After extraction the top's tree was about 70 ps faster than at global route,
while the partitions' own tree is fixed in their views, so the hub was clocked early.

.. list-table::
   :header-rows: 1

   * - latest clock arrival at SS
     - after the tree
     - global route
     - extracted
   * - hub registers
     - 501 ps
     - 531 ps
     - 460 ps
   * - partition clock pins
     - 286 to 290 ps
     - 289 to 314 ps
     - 247 to 261 ps

Setup at the hub compares the partition's late launch with the hub's early capture, and the two sides
part at the trunk's first buffer, so the 5% derates count on nearly the whole tree. The hub's capture of
``added[9]`` came at 402 ps against a launch at 474 ps, and the path crosses half the die before the
hub's adders.

.. code-block:: text

                13.9    0.4  254.9 ^ u_pipe1/core_clk (voq_partition)
     1    5.4   39.6  303.8  558.7 ^ u_pipe1/occ_add[6] (voq_partition)
                22.2    0.9 1513.1 ^ u_occupancy_hub.added[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -57.8   slack (VIOLATED)

Only the upper bits of ``added`` and ``removed`` missed. On the t08 layout these registers had at least
108 ps of setup slack on their own paths onward and 89 ps of hold at FF, while bits 0 to 4 had as little
as 57 ps onward and were left alone.

Fix
---

- Bits 5 to 10 of ``added`` and ``removed`` get two BUFx4 ahead of their clock pins in the clock tree
  hook (12 registers on 3 leaf nets). After extraction the delay is 59 ps at SS and 30 ps at FF.
- ``make eco-top`` then repairs the routed top on its extracted parasitics (setup margin 10 ps, hold
  margin 5 ps), routes the changed nets again and places the fill cells. ``make gds-eco-top`` writes the
  final database, DEF and GDS of the repaired top.

With the skew alone, the extracted layout missed setup by 8.7 ps on nine ends, all from the reset
register ``core_rst_top_n`` through some 20 repeaters to ``u_register_block.g_threshold[*].value``.
The repair resized 7 cells for setup and added 26 hold buffers, 39 cells in all, and 75 nets were
routed again.

.. code-block:: text

   [INFO FLW-0221] 3 leaf nets, 12 registers delayed by 2 buffers each
   [INFO RSZ-0051] Resized 7 instances: 6 up, 0 up match, 1 down, 0 VT
   [INFO FLW-0230] 39 cells new or changed by the repair
   [INFO DRT-0199]   Number of violations = 0.

A first repair with the flow's hold margin of 10 ps added 448 buffers for ends that met hold by 9.8 ps,
so the repair keeps 5 ps instead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (extracted, unless noted)
     - t08
     - skew
     - skew and repair
   * - setup WNS, TNS at SS
     - -57.8 ps, -154.1 ps
     - -8.7 ps, -50.5 ps
     - +19.3 ps, 0
   * - setup WNS at SS, global route
     - -16.9 ps
     - -19.7 ps
     -
   * - setup WNS at FF
     - +269.4 ps
     - +275.4 ps
     - +275.4 ps
   * - hold WNS at SS, FF
     - +29.5 ps, +9.8 ps
     - +28.6 ps, +9.8 ps
     - +29.4 ps, +10.4 ps
   * - router markers
     - 0
     - 0
     - 0
   * - area with the partitions
     - 99,837 um2
     - 99,817 um2
     - 99,819 um2

After the repair the hub's skewed registers keep at least 38 ps of setup slack, 77 ps on their paths
onward and 77 ps of hold at FF. The worst setup ends are ``u_register_block.response_data[13]`` and
``[29]`` (+19.3 ps, +23.8 ps), and the worst hold ends are scan inputs in the credit tracker (+10.4 ps).

Global routing did not foresee the gain. It read the hub 15 ps late against the partitions where the
extracted layout has it 14 ps early, and its worst ends moved to ``response_data[29]``, so its slack is
no guide for paths between the top and the partitions.

Not checked: a sign-off run of the top, the top's flat timing with the partitions, and the 1,264 nets that
left M4 to M7 at their pins (848 in t08).
