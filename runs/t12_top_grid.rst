t12: top grid from its current budget
=====================================

The first grid (1.6 um M8 straps every 20 um, 1.6 um M9 straps every 15 um, M7 straps of 0.544 um every
10.8 um) left M8 and M9, which carry no signals, about a fifth used, and each 16 um bump pad over a single
M9 strap of its rail. The own drop check read 2.00% (VDD) against the top's 2.2%, with no room for the
final revision. The specification now derives the grid from the current (section Top power grid):

- M8 and M9: 1.8 um straps every 6 um for each rail, the widest and densest that the deck's width and
  wide-metal spacing rules allow; a pad now covers two or three straps of its rail.
- M7 over the partitions: straps every 5.4 um (a macro grid of the partitions), so each partition takes its
  supply through 378 via stacks a rail in place of 196, and one VSS and one VDD strap straddle each
  partition's centre line. The spine and margins keep 10.8 um.

First run: departure paths
--------------------------

With the grid alone the top missed setup on the departure paths to pipes 5 and 6:

.. code-block:: text

   u_pipe5/dep_data[19] (voq_partition) 1343.30 1368.23  -24.94 (VIOLATED)   after the ECO
   [INFO RSZ-9933] Room was not short (41239 um^2 free, 580.3 % of the cells): further steps gained
   less than they cost (rows marked x). At this slack 1 % of the period is worth 1.8 % of area.

These paths run from the skid buffers at the west end of the north band, east to the spine, 450 um down
it and back west along the channel, about 730 um. Repair had put repeaters every 18 to 37 um on the ones
whose route hugs the spine's west strip (about 1.1 ps/um), against every 55 um on those in its east
strip (0.6 ps/um), and the ECO only resized. On scratch copies, global routing read the worst path at
-33.3 ps with the first grid, -75.3 ps with the new M8 and M9 alone, -68.1 ps with the new M7 alone and
-121.9 ps with both; the placements before it already differed by 15 ps with no change that placement
sees, so these splits are within the flow's spread. Taking all M8 out of the extraction moved the routed
worst path by only 8 ps, so coupling to the wider straps is a small part.

Fix: the router's repair settings, kept in the design from placement on, price area lower (the top's
cells take a fifth of its core) and let long late nets take tracks of twice the width.

Flat timing: the scan output of chain 4
---------------------------------------

Flat timing of that layout missed setup in the functional mode by 49.9 ps on ``scan_out[4]``, which sign-off's
top run does not see because the partitions are abstract there and the port's reference is the top's own
mean clock arrival. Chain 4 ended on ``core_rst_top_n``, the top's reset register, which the first
placement put near the south edge and timing-driven placement then pulled to mid-height beside the spine
(169.9, 312.7 um), 12 buffers from the south pin. The stitch now never ends a chain on a register with more
than four loads (nor on a synchronizer's first stage, as before), and the rerun passes flat timing at +24.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t11 (first grid)
     - t12, grid only
     - t12, grid and repair settings, chain ends
   * - global route, setup SS (flow)
     - -63.0 ps
     - -121.9 ps
     - -48.7 ps
   * - routed, before the ECO (flow, extracted)
     - +25.7 ps
     - -85.8 ps
     - -5.5 ps
   * - after the ECO, setup SS (flow)
     - +41.6 ps
     - -24.9 ps
     - +27.8 ps, then +40.5 ps after the chain-end change
   * - after the ECO, hold FF (flow)
     - +10.2 ps
     - +10.1 ps
     - +10.2 ps
   * - flat timing, setup SS and hold FF
     - +29.0 and +6.5 ps
     - not run
     - -49.9 ps (scan_out[4]), then +24.6 and +7.0 ps
   * - router markers
     - 0
     - 0
     - 0
   * - sign-off slack check (before the chain-end change)
     - +18.5 ps setup
     - not run
     - PASS, 36 of 36 items
   * - sign-off DRC and LVS (before the chain-end change)
     - PASS
     - not run
     - PASS, 3 of 3 and 7 of 7 items
   * - via stacks a rail on each partition
     - 196
     - 392
     - 378 (straps moved onto the centre line)

IR drop
-------

The sign-off command's drop check, run alone on the layout before the straps were moved onto the partitions'
centre lines, passed for the first time:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1180 s
   drop/VDD  2.0696 % (at most 2.2), 14.5 mV at u_pipe6 (91.8, 134.817)
   drop/VSS  2.0737 % (at most 2.2), 14.5 mV at u_pipe0 (91.8, 665.793)

Both worst points lie on a partition's centre line (x = 91.8 um), where the command injects each partition's
current, 2.7 um from the nearest via stacks. The own check ``top-ir`` on that layout, with the partitions'
current spread over their via stacks, read 0.43% (VDD) and 0.48% (VSS), against 2.00% and 1.37% in t11. The
final revision draws more current in each partition, so a VDD and a VSS strap now straddle each partition's
centre line (378 via stacks a rail); the whole sign-off runs give the figures of the final layouts.
