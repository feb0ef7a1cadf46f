l01: departure lanes and the flow's extraction
==============================================

Release 1.0 handed off the final top with +12.3 ps of setup at SS (run s08), on
``g_pipe[7].u_departure_buffer.read_slot`` to ``u_pipe7/dep_data[24]``, and the base top with +40.5 ps
(s06). The departure lanes to pipes 4 to 7 have set the top's margin since the first layouts, and the
two revisions differed by 30 to 40 ps on them. The flow read the same final endpoint at +25.9 ps after
its ECO.

Where the 13.6 ps came from
---------------------------

We timed the routed final top in one session with the same timing views, constraints and clock tree, and
changed only the parasitics.

.. code-block:: text

   parasitics                                               u_pipe7/dep_data[24]
   router's own extraction (the flow's 6_final.spef)        +25.9 ps
   open extractor, no via resistance                        +60.9 ps
   open extractor, the kit's via resistance (as sign-off)   +12.4 ps
   sign-off, s08                                            +12.3 ps

The technology LEF gives the cut layers no resistance. Sign-off gives every cut the platform's via
resistance before it extracts, and the router's extraction ignores a resistance set on the cut layers.
The lane's 26 repeaters each climb to M7 and back, so the vias alone cost it 48 ps. The partition's
timing view, the derates and the clock arrival at ``u_pipe7/core_clk`` were the same in every row.

Fix: ``flow/common/extract.tcl`` extracts the routed DEF with the open extractor and the kit's via
resistance. The top's ECO repairs on that result, in both of its rounds, and each level's final stage
writes ``6_final_vias.spef``, which the final timing report, the partition's routed views and the
hand-off read. The flow and sign-off now read the same lane figures on the same layouts (record s09_s12),
and their worst setup slacks agree within 3 ps: +36.1 and +36.6 ps on the base top, +44.3 and +47.2 ps on
the final top's hub adder ``removed[9]``. The flow's report loads both corners in one session and
sign-off one; the 2.9 ps on that adder path were not traced further.

Why the lanes moved between builds
----------------------------------

The skid buffers were free anywhere in the 200 um wide north band, under the credit tracker's density.
Pipe 7's pins are at the east end of the edge (x = 168 to 190 um) and its partition's departure pins near
the west end (x = 18 to 32 um). Its read select stood at x = 13 um in the base and x = 28 um in the
final, so each lane ran from the pins west to the skid buffer, back east to the spine, 620 um down it and
west again along the channel, about 960 um against a shortest path of 830 um. Repair had put repeaters
every 30 um, mostly on M5, at about 1.0 ps a micron. A few tens of microns of the skid buffer's place
moved the lane by as many picoseconds.

.. code-block:: text

   (final, s08)  x, y (um)
   remap50436      32.3 715.0   read select
   load_slew29128 166.6 706.9   4 repeaters east along the band
   load_slew29137 169.5 134.7   18 repeaters down the spine
   load_slew48091  49.5  87.2   3 repeaters west along the channel of pipe 7

The partition's own part of the lane is short: its ``dep_data`` setup arc at SS runs from -22.8 ps to
+12.9 ps over the view's slew range, because the port registers under the north pins clock later than
the pin by more than the buffer and wire between them. The lane's cycle goes to the top's wire.

Fix: each pipe's skid buffer has a region in a 5.4 um strip along the foot of the north band, right under
its own pins (``flow/top/regions.tcl``). The routed top after the fix is the picture in the README
(``doc/images/voq_top_routed.png``); the spine is the column of M7 at the east edge. Pipes 4 to 7 now have their read selects at the top of the
spine (pipe 7 at 174, 686 um in both revisions), and their lanes run straight down it.

Global routing of the base showed the change at once, with the partition views of release 1.0:

.. code-block:: text

   base, 5_1_grt    pipe 4   pipe 5   pipe 6   pipe 7   top WNS
   before           +49.9    +33.7    +31.2    -12.5    -12.5 ps
   skid strip      +170.5   +124.6   +123.7   +134.7    +40.4 ps (u_pipe0/reg_addr[10])

Lanes before and after
----------------------

Worst setup slack at SS of each pipe's path from its skid buffer to the partition's ``dep_valid`` and
``dep_data`` pins (``make departure-lanes``), with sign-off's parasitics of the release 1.0 runs (s06,
s08) and of the release 1.1 runs (s10, s12). The flow's extraction with via resistance reads the same
figures on the new layouts.

.. list-table::
   :header-rows: 1

   * - pipe
     - base before (s06)
     - base after (s10)
     - final before (s08)
     - final after (s12)
   * - 0
     - +608.9
     - +642.0
     - +563.3
     - +543.6
   * - 1
     - +487.8
     - +538.5
     - +223.4
     - +441.9
   * - 2
     - +366.7
     - +421.5
     - +327.2
     - +417.2
   * - 3
     - +315.1
     - +86.9
     - +320.6
     - +357.0
   * - 4
     - +74.0
     - +44.6
     - +37.0
     - +120.0
   * - 5
     - +60.7
     - +49.5
     - +29.9
     - +133.2
   * - 6
     - +62.9
     - +38.7
     - +24.0
     - +96.7
   * - 7
     - +42.6
     - +57.0
     - +12.4
     - +132.0

The inputs into the skid buffers keep +103 to +164 ps, the ready outputs +99 to +276 ps, and the
partitions' ready back to the skid buffers +140 ps or more.

The top's worst paths are now a register-block read in the base and an occupancy-hub adder in the final
(base +36.1 ps, final +44.3 ps in the flow; sign-off's timing group read +36.6 and +47.2 ps on the same
layouts), and in the base the lane to pipe 6 lies 2.6 ps above the first. Hold at FF stays +10.1 ps in
both. The two worst paths are described under Worst paths of the tops below.

What still moves
----------------

The base and the final still differ on the lanes after the fix, by 58 to 84 ps on pipes 4 to 7. The lane
now has one shape in both, and the difference lies in repair's repeaters. In the final the chain to pipe
7 is 13 repeaters, BUFx3 to BUFx6f, about every 58 um (748 ps from the skid buffer's clock pin to the
partition's pin). In the base a later repair pass split the same chain's segments for slew, and it holds
22 repeaters about every 30 um (805 ps). The ECO now repairs on sign-off's parasitics, so the margin that
it reads after its repair is the one that sign-off reads, whatever the route gave.

A second attempt held the lane nets, and the nets behind their repeaters, to M6 and M7, so that the
vertical runs would take M7 alone. Global routing of the base (same partition views, placement and tree
settings as the adopted run) read it worse, and it was not kept:

.. code-block:: text

   base, 5_1_grt         lanes 4 to 7 (ps)              top WNS              M7 edges over capacity
   skid strip            +45.0 +45.3 +35.5 +64.6        +29.9 (hub adder)    208
   skid strip, M6-M7     +4.2 -28.6 -40.0 +21.3         -66.2 (u_pipe0/reg_addr[9])   292

The spine's M7 is shared with the congestion broadcast and the register bus, and holding 272 more nets
there pushed the register bus to pipe 0 onto slower layers.

Flat timing with via resistance
-------------------------------

With both levels' parasitics extracted with via resistance, flat timing of the base at FF read -0.2 ps
of hold on ``arr2_valid`` to ``u_pipe2/p0_arrival_valid`` (+2.5 ps on pipe 3 and +3.2 ps on pipe 0), where
the router's own extraction had given +7.0 ps (s06). The final read +7.1 ps on the same kind of path.
Each partition takes its arrival valid through a port buffer and one gate into its first register. The
port budgets count from the mean clock arrival of the registers: 263 ps at FF over the top's own
registers, which is all that the top's timing with the partitions' views can see, but 233 ps over the
whole design. The top's own timing therefore read these paths 30 ps better than flat timing. The flow's
constraints after the tree (not sign-off's) now let the eight arrival valid inputs change 40 ps before
the budget's edge, so that repair gives them the hold margin that flat timing needs.

A first try with 15 ps changed nothing: the top's view still read more than the repair margin on these
paths, and the route was byte for byte the same. That run also showed that the fill stage did not take
the global route's constraints as an input, so an SDC change alone did not reach the ECO; the Makefile now
lists them.

Worst paths of the tops
-----------------------

The base top's worst setup path in sign-off (s10, +36.6 ps) runs from ``u_credit_tracker.read_balance[3]``
to ``u_register_block.response_data[3]``, read again with sign-off's layout and parasitics at SS. It starts
at (175.9, 712.3) um, the south-east corner of the north band at the top of the spine, and runs straight
down the spine at x 175 to 177 um through 15 repeaters (13 BUFx2 LVT, 2 BUFx2 SLVT) about 32 um apart, to
y 386 um beside pipe 3. The register block's read-data select then takes it through two OA332, a buffer,
an OAI22 and an OR3 in the middle of the spine, and three hold buffers bring it to the register at
(169.5, 323.2) um, 10 um above the south edge of the register block's region. No detour: 389 um vertical,
455 um routed.

.. code-block:: text

   launch clock to QN        60.5 ps
   repeaters (15)           645.3 ps    603.0 of it cells, the rest wire
   read-data select         145.5 ps    4 gates, 194 ps with their wires
   hold buffers (3)          74.6 ps
   interconnect, in all      49.9 ps
   QN to D                  915.4 ps

The distance costs about 70% of the path, and what limits it is how repair sized the chain: 1.63 ps a
routed um with BUFx2, where the final top covers the same 403 um with 12 repeaters, mostly BUFx3 SLVT, at
1.05 ps a um, 225 ps less. The three hold buffers add 34 ps that the path's +93 ps of hold at FF did not
need; they appear at global routing, and why that stage added them was not traced. The launching register
is also clocked 61 ps after the capturing one. The same path reads +92.3 ps in the base of release 1.0
and +300.9 ps in the final of 1.1. The final top's worst path (s12, +47.2 ps) is the occupancy hub's adder
into ``removed[9]``.

Why the base lane to pipe 3 fell
--------------------------------

With the skid strip the base lane to pipe 3 fell from +315.1 to +86.9 ps (s06 against s10) while pipes 0
to 2 gained. After global placement 67 of pipe 3's 68 skid-buffer registers stood in their region
``skid_3`` (x 72.7 to 95.8 um). The placement hook that releases the regions then runs an incremental
placement, which pulled the skid buffers of pipes 0 to 3 back west: pipe 3's registers ended at x 51.4 to
168.9 um (median 57.8) and its read select at (63.7, 707.7) um. Seven of pipe 3's 33 lanes, whose read
muxes stood on the band's foot at x 59.5 um or more (``dep_valid`` and ``dep_data`` bits 15, 16, 24, 26,
29 and 31), were then buffered by repair east along the foot of the band, down the spine and back west
along the channel above pipe 3. Five took that route at placement and two more after the clock tree.

.. code-block:: text

   worst lane to pipe 3       1.0 (s06)          1.1 (s10)
   slack                      +315.4 ps          +87.1 ps
   routed length              300 um (240 M7)    587 um (M4 170, M5 76, M6 149, M7 191)
   repeaters                  9 (4 BUFx12f)      17 (BUFx2)
   repeater delay             260.2 ps           580.7 ps
   interconnect delay         55.5 ps            55.2 ps

The lane costs about the same per um in both, so the 287 um detour is the cause, not a slow cell or a
crowded layer. The other 26 lanes stay on the west route and read +374 ps or more. Pipe 2 keeps the west
route in both releases and gains 55 ps. Pipe 4 takes the spine route in both and loses 29 ps to repair's
repeaters. The slack figures were read again with sign-off's layout and parasitics, one corner a session,
and differ from sign-off's by 0.2 to 0.3 ps. Keeping the skid regions through detailed placement would
hold the selects under their pins; it was not tried, because the lane meets its target.

