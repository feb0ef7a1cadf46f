t05: top with the tracker held in a deeper north band
=====================================================

The top RTL now registers ``init_done`` in each skid buffer, forms the tracker's changes in two
registered steps against its own copy of the thresholds, pipelines the balance read and sums the hub's
reports in a shallower tree. The partition registers ``cong_level`` and ``occ_free`` at its pins (p07),
whose outline grew to 151.2 x 76.68 um. Synthesis of the top gave 26,011 cells and 3,719 registers.

With the floorplan of t04 (channels narrowed to 11.88 um to meet the 12 um rule) the first placement
missed by far more than before:

.. code-block:: text

   setup wns -820.6 ps, tns -277174.8 ps
   -820.6   1796.0   46      g_pipe[7].u_departure_buffer.read_slot$_DFF_P_/QN            u_pipe7/dep_data[8]
   -733.1   1790.0   40      core_rst_top_n$_DFF_P_/QN                                    u_register_block.response_data[0]$_DFFE_PP_/D
   -638.1   1690.6   41      u_credit_tracker.limit_copy[52]$_DFF_P_/QN                   u_credit_tracker.g_dest[19].level[1]$_DFF_P_/D

Causes
------

- The tracker (about 2,400 registers and 19,000 cells of logic, some 3,300 um2) has no compact home.
  The north band of 24.84 x 186 um holds 4,600 um2, so the placer smeared the tracker down the spine
  and the channels, following its broadcast. Its registers spread from y = 72 to 730 um, and repair
  added 24,000 buffers.
- The placer treats a region as a fence. With only registers held, as in t03, the logic between them
  was pushed out of the band (no logic cell stood in it), and so were the port buffers of the north
  pins and every repeater that timing-driven placement adds.
- Timing-driven placement buffers nets while cells are still far from their final places. On the
  nets to the partitions these trees zigzag (``reg_write`` ran from the south band up to y = 443 um,
  back to y = 8 um and up to pipe 0, some 1,600 um for a 700 um trip).
- The register block in the south band served the register bus of all eight partitions, the tracker
  in the north and the hub at mid-height, so every read and write crossed the die.
- Chain 4 ran from the south edge to the north band and back to its scan pin, and the partition
  chains entered pipe 0 from the south edge.

Fixes
-----

- The north band is 59.4 um deep and the spine 24.84 um wide, so the die grew to 193.32 x 766.26 um.
  We kept the tracker in the north because its inputs (grants and departures) come from the north
  pins, and its broadcast, now registered at each partition pin, has a whole cycle for the trip to
  pipe 7. A band at mid-height would halve that wire, but would need a 40 um channel between pipes 3
  and 4, beyond the 12 um channel rule. A band of 40.5 um held the tracker at the placement density of
  0.55 and came within 0.3 ps of timing, but global routing (capacity halved on M2 to M7) found its horizontal
  layers short by 28,000 tracks. At 54 um the die was short by 7,400; at 59.4 um with the wider spine
  by 5,300, most of them on M6, where the top's straps take tracks.
- Regions (``flow/top/regions.tcl``) hold the tracker and skid buffers in the north band, the hub
  and register block in the spine from the middle of pipe 3 to the middle of pipe 4, the AHB-Lite
  slave in the south band and each partition's reset register beside its reset pin. Each region takes
  its registers by name and then their fan-in logic back to the nearest register or pin. Logic that
  feeds two regions stays free, as does each skid buffer's ``init_seen``, which can then split the
  wire from its partition.
- After global placement the regions are released and an incremental pass lets port buffers and
  repeaters into the bands (``flow/top/release.tcl``). The repeaters on the partition nets are then
  taken out, repair builds each tree again, and setup is repaired at placement
  (``flow/top/repair.tcl``).
- Nets whose pins span more than 100 um after the first placement are routed on M5 to M7, as the
  partition nets already were.
- The partition chains climb through pipes 7, 5, 3 and 1 and come back through 0, 2, 4 and 6. Chain 4
  climbs the west half of the die and comes back down the east half.

.. code-block:: text

   [INFO FLW-0180] region north_band holds 2960 registers and 19107 cells of their logic
   [INFO FLW-0180] region middle holds 646 registers and 2280 cells of their logic
   [INFO FLW-0190] 7169 repeaters taken off the nets of the partitions
   setup wns 37.0 ps, tns 0.0 ps
   hold wns 10.9 ps, tns 0.0 ps
   37.0     917.0    18      g_pipe[7].u_departure_buffer.read_slot$_DFF_P_/QN            u_pipe7/dep_data[9]
   39.1     1019.1   26      u_occupancy_hub.g_pipe[3].used[1]$_DFF_P_/QN                 u_occupancy_hub.g_pipe[3].used[22]$_DFF_P_/D
   50.9     1007.2   20      u_pipe0/occ_add[2]                                           u_occupancy_hub.added[10]$_DFF_P_/D
   Total          6325656       1538290           24.32%            11 / 10 / 5296

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - failing endpoints
   * - t04 floorplan, new RTL
     - -820.6 ps
     - -277,175 ps
     - 1,211
   * - registers held in the bands (north band 40.5 um)
     - -1,936.4 ps
     - -1,409,757 ps
     - 3,462
   * - their fan-in logic held too, shared logic free
     - -1,231.2 ps
     - -40,751 ps
     - 504
   * - chains reordered, long top nets on M5 to M7
     - -392.7 ps
     - -14,311 ps
     - 275
   * - skid buffers held, register block at mid-height
     - -314.1 ps
     - -16,176 ps
     - 253
   * - regions released, partition nets buffered again
     - -171.3 ps
     - -2,634 ps
     - 63
   * - setup repair at placement
     - -0.3 ps
     - -0.3 ps
     - 1
   * - north band 54 um
     - 5.7 ps
     - 0 ps
     - 0
   * - north band 59.4 um, spine 24.84 um
     - 37.0 ps
     - 0 ps
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - t04
     - t05
   * - die
     - 186.95 x 727.11 um
     - 193.32 x 766.26 um
   * - top cells after synthesis
     - 25,159
     - 26,011
   * - top cells placed, without taps
     - not counted
     - 41,349 (15,307 buffers), 5,268 um2
   * - north band utilization
     - not counted
     - 35%
   * - setup WNS at SS
     - -345.2 ps
     - 37.0 ps
   * - setup TNS
     - -21,419 ps
     - 0 ps
   * - hold WNS, ideal clocks
     - 14.0 ps
     - 10.9 ps
   * - global routing overflow
     - not run
     - 5,296 tracks

The worst paths left are the skid buffer's select into ``dep_data`` of pipes 6 and 7, some 700 um from
the north band, the 22-bit update of ``PIPE_USED[3]`` inside the hub over 26 stages, and the
occupancy reports from pipe 0 into the hub's sums.

Setup repair without rebuilding the partition nets did not help: it found 2,278 failing endpoints
and left the result where it was. Timing is with ideal clocks, and the partitions are seen through
their views. Not checked here: clock tree, routing, hold after repair, and sign-off's early run on the
top's netlist, which stops because the top's sign-off configuration does not yet name the partition's
LEF and views.
