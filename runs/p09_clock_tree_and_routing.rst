p09: clock tree and routing of the partition
============================================

The partition (p08 netlist) was taken from detailed placement through the clock tree, repair and
global route to detailed routing. Timing closed at every stage up to global route. Detailed routing
did not close: it left about 1,100 markers, all within a micron of the register files' pin edges, and
no GDS was written.

Clock tree
----------

The first tree hung the register files' clock gates on leaf nets as they stood. Each ICGx1 drove its
macro's clock pin (about 20 fF) from up to 30 um away, which put the files 225 ps behind the registers
at SS, and hold repair into the files took 3,665 buffers. With each gate swapped for an ICGx4 and moved
beside its pin, the files came 100 ps behind and repair took 1,867 buffers.

.. code-block:: text

   [INFO CTS-0901]  Latency 179.2 - 187.7 ps, skew 8.4 ps, largest slew at a register 33.3 ps, wire 5122 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 34.5 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0046] Found 841 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1867 hold buffers.

The later stages first read the scan ports' budgets against an ideal clock, so scan inputs showed
135 ps of hold failure at SS and global-route repair padded them. They now read the constraints against
the built tree.

Routing
-------

The router stopped on the register files at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tail_age.u_macro/rdata_out[0] (fakeregfile_128x64). 1256 pins have none
   ... 1256 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

A file flush with the core's south edge (y = 1.08 um) has its M4 pins at 24 nm past an M4 track. Tracks
added through the pins gave every pin access, and global routing was clean. Detailed routing then left
markers at the pin edges alone: M4 spacing and end-of-line rules between the pin wires and the ends of
the file's own M4 supply strips, which stop 24 to 48 nm from the pins, and V5 spacing where the router
stacked vias on the pin column.

.. code-block:: text

   [WARNING DRT-9910] 1101 violations are left after 7 rounds; this layout does not close.
   Error: detail_route.tcl, 79 Design has unrouted nets.

.. list-table::
   :header-rows: 1

   * - attempt
     - router markers
   * - M4 tracks through the pins
     - 1,142
   * - also M5 tracks through the pin columns
     - 1,129, with unrouted nets
   * - macros moved by whole sites to put pin columns on M5 tracks
     - 1,249
   * - macros moved to put pin columns 18 nm off M5 tracks
     - 2,911
   * - M4 tracks offset by 24 nm from the floorplan on (no added tracks)
     - 1,513, with unrouted nets
   * - p08 netlist, M4 tracks through the pins
     - 1,101, with unrouted nets

The moves and the shifted tracks were dropped. The markers follow the register file's abstract, whose
pins touch the spacing of its own supply strips, rather than the tracks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and repair
     - global route
   * - setup WNS, TNS at SS
     - +22.1 ps, 0
     - +25.5 ps, 0
   * - setup WNS at FF
     - +169.0 ps
     - +163.2 ps
   * - hold WNS at SS, FF
     - +28.7 ps, +10.0 ps
     - +29.7 ps, +10.1 ps
   * - cell area, utilisation
     - 5,291 um2, 48%
     - 5,340 um2, 48%
   * - overflow
     -
     - none (41 gcell edges over the adjusted capacity, all with free tracks)

Slack at global route is from global-route parasitics; nothing was extracted, because extraction
refuses a layout with shorts (RCX-0577). Not reached: fill, GDS, the routed views and a sign-off run.
The top still uses the views written after the partition's tree.
