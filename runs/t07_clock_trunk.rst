t07: top clock trunk and global route
=====================================

The top (t06 netlist and placement) got its own core clock trunk in the east spine and was taken
through repair and global route, with the partition's views written after the partition's tree
(``cts_views``). Global routing was clean and setup came within 51 ps at SS. Detailed routing, tried
once on the t05 placement with the same floorplan, did not close.

Clock trunk
-----------

The trunk has 17 BUFx16f in the spine: one split at every level from the port at mid-height down to
eight taps level with the partitions' clock pins, and a repeater halfway on the two wires of 177 um.
Below the taps the tree builder padded the top's registers to the partitions' own latency from their
views:

.. code-block:: text

   [INFO FLW-0220] clock trunk of 17 buffers with 8 taps, 3624 registers hung on them
   [INFO CTS-0901]  Latency 48.1 - 289.2 ps, skew 241.1 ps, largest slew at a register 26.4 ps, wire 1167 um
   [INFO CTS-0901]  Latency 48.6 - 261.9 ps, skew 213.3 ps, largest slew at a register 31.3 ps, wire 4956 um

The partitions' clock pins are reached at 48 to 50 ps and the top's registers at 262 to 298 ps at SS,
which matches the partitions' registers (pin plus about 230 ps).

With the partitions' tree in their views, the scan paths failed setup at the core period (scan_out
ports -332 ps, ``u_pipe0/scan_en`` -210 ps, the fabric registers' SE pins -28 ps through the crossing
bound). Shift runs at 10 ns, so a constraint file read after the tree gives the scan enable, scan
inputs and scan outputs nine core cycles for setup, and takes the enable's paths to the fabric clock
out of the 1,000 ps crossing bound.

Routing
-------

Tracks were added through the partitions' pins, which lie off the top's M4, M5 and M6 tracks. Global
routing then left no overflow, where placement had estimated 5,296 tracks short (t05). The detailed
router gave up after two rounds:

.. code-block:: text

   [WARNING DRT-9910] 147818 violations are left after 2 rounds; this layout does not close.

Of the markers, 112,000 lie within 7 um east of the partitions' east edge (x = 167 to 174 um), on M5 to
M7, along the whole height and most at mid-height. There the partition nets, held to M5 to M7, run
north and south beside the trunk. Global routing did not see this crowding.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (t06)
     - after the trunk and repair
     - global route
   * - setup WNS, TNS at SS
     - -26.3 ps, -166.6 ps
     - +33.6 ps, 0
     - -50.9 ps, -77.6 ps
   * - setup WNS at FF
     -
     - +249.1 ps
     - +257.9 ps
   * - hold WNS at SS, FF
     - +11.1 ps (ideal clocks)
     - +11.3 ps, +10.0 ps
     - +25.5 ps, +9.8 ps
   * - hold buffers added
     -
     - 426
     - 910
   * - area with the partitions
     -
     - 98,372 um2
     - 99,829 um2

The worst paths at global route are the skid buffers into ``u_pipe7/dep_data`` (-50.9 ps) and
``u_pipe6/dep_data`` (-16.9 ps). Not checked: the M8 and M9 grid against the bumps, extraction, GDS
and any sign-off group.
