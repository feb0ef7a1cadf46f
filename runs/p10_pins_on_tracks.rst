p10: register file pins on the M4 tracks
========================================

The partition (p08 netlist, p09 tree and routing settings) now routes with no router markers and
reaches its GDS and routed views.

Cause
-----

The p09 markers lay at the pin edges of the register files, mostly those of ``counter_bank[0]`` and
``counter_bank[1]``. The marker list showed router metal 7 nm inside the pin's inner edge, 17 nm from
the end of the file's own M4 supply strip:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_04236_ net:VDD
       bbox = (58.5320, 1.4400) - (58.5490, 1.4640) on Layer M4

That metal is the M4 enclosure of V4 cuts that the router dropped on the pins, on the M5 track that
passes within a few nanometres of the pin column. The strips are 96 nm wide and want 72 nm, so any
router metal inside the pin's inner edge breaks the rule. The added M4 tracks through the pins also
put a second M4 pattern, 24 nm off the first, across the whole south half of the partition.

Fix
---

- The files stand at y = 1.104 um, 24 nm above the core's south edge, where every pin centre is on an
  M4 track. No row fits in the gap, so the taps rule is kept. The macro check and the floorplan check
  now accept a macro less than a row above the south edge.
- ``pin_access.tcl`` puts an M5 blockage over each pin column, one M5 pitch deep into the file, in
  place of the added tracks. The router then leaves every pin along its M4 track.
- The first run after that left three markers, all between the M1 to M3 obstructions of the inner
  banks, which the site grid left 10 nm apart. The second bank pair now starts one spacing further
  east, which puts 64 nm between them, and the channel stays 16.21 um.

.. list-table::
   :header-rows: 1

   * - attempt
     - router markers
   * - p09, files flush, M4 tracks added through the pins
     - 1,101, with unrouted nets
   * - files on the M4 tracks, M5 blocked over the pin columns
     - 3 (inner banks' obstructions)
   * - also 64 nm between the inner banks
     - 0

.. code-block:: text

   [INFO FLW-0212] 6 pin columns of blocks kept free of vias
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 199132 um.
   Total number of vias = 282776.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final (extracted)
   * - setup WNS, TNS at SS
     - +40.4 ps, 0
     - +58.4 ps, 0
   * - setup WNS at FF
     - +168.7 ps
     - +170.4 ps
   * - hold WNS at SS, FF
     - +31.0 ps, +10.0 ps
     - +20.8 ps, +8.6 ps
   * - cell area, utilisation
     - 5,340 um2, 48%
     - 5,340 um2, 48%
   * - overflow
     - none (65 gcell edges over the adjusted capacity, all with free tracks)
     -

The GDS (register files left empty), the final netlist and SPEF, and the routed views (LEF and one
timing view per corner, each written in its own session from constraints without driving cells) were
written. CI's flow steps passed on the moved floorplan. Not checked: a sign-off run on the routed
partition, and hold at FF after extraction is 1.4 ps inside the flow's 10 ps margin.
