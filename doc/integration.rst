Integration notes
=================

Ouray-VOQ is delivered as one hard macro, ``voq_top``, which holds eight copies of
the hardened partition ``voq_partition``. The ingress pipelines connect on the west
edge, the buffer manager on the east edge, the fabric interface and the dequeue
scheduler on the north edge, and the register fabric and test on the south edge.
Ports, formats, registers and cycle rules are in the interface note (Ouray-VOQ
interface).

Two revisions are delivered. The base revision ties the decision word's mark bit to 0
and never gives reason 3. The final revision adds ECN marking and probabilistic early
drop, with the ECN registers of each partition (interface note, partition registers)
and revision 1 in the ID register's low byte. Both have the same outline, pins, macro
placements, power grid, clocks, port budgets and latencies, so the same floorplan of
the chip serves either.

Hand-off views
--------------

``make handoff`` gathers the views of the base revision in ``build/handoff/base``, and
``make final-handoff`` those of the final revision in ``build/handoff/final``.

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``voq_top``
     - GDS (partitions merged), LEF, Liberty at the slow, typical and fast
       corners, routed netlist, SPEF, SDC by mode (``func``, ``shift``), the
       scan-port constraints and the timing report of each corner
   * - ``voq_partition``
     - GDS, LEF, Liberty at the slow, typical and fast corners, routed netlist,
       SPEF, SDC by mode and the timing report of each corner

The Liberty views of both levels are written from the routed layouts, one corner to a
session, from constraints without a driving cell on the clock port, so their arcs
carry no input slew that the top does not have. The SPEF of both levels, and the
parasitics behind the Liberty views, come from an extraction that gives every via
the kit's resistance, as sign-off's does. The register-file macros have a
typical view only, so paths through them carry a 10% derate both ways.

Clocks and resets
-----------------

- ``core_clk`` (1.111 ns) enters the east edge between pipes 3 and 4, where the
  trunk runs north and south in the spine. ``fabric_clk`` (2.0 ns) enters the south
  edge. The two are asynchronous, and the block contains every crossing between
  them. The crossings are sized for these periods. The ``fabric_clk`` period may be
  at most twice the ``core_clk`` period, and three ``fabric_clk`` periods must
  exceed three ``core_clk`` periods plus 2.0 ns, twice the 1.0 ns bound on the
  crossings (a ``fabric_clk`` period above 1.78 ns at the rated ``core_clk``). The
  upper bound is needed so that the reset flag of the shortest core reset spans
  three fabric cycles. The lower bound is needed because an acknowledge that the
  register block raised for the access that a fabric reset cut off must have fallen
  at the slave before the slave samples it for the next access. The register block
  can raise that acknowledge until its synchronizer shows the request low, up to the
  request's crossing delay plus two ``core_clk`` periods after the fabric edge that
  sampled the reset, and lowers it one ``core_clk`` period later. The slave raises
  the next request at the fourth edge after that reset edge at the earliest, on the
  acknowledge that it sampled at the second, and from the third edge on it takes
  any acknowledge that it samples high as the new access's. Below the bound the
  next access can complete with the old access's response and never be performed.
- ``core_rst_n`` is asynchronous, active low, and synchronized inside the block. A
  core reset takes effect at the partitions four core cycles after the pin is
  sampled low, and the ready outputs fall in that cycle. The readies rise 134 core
  cycles after the reset is released (135 for ``depK_ready``), once the
  initialisation walk has cleared the counters. A pulse that one ``core_clk`` edge
  samples low is a whole core reset; a shorter pulse may be missed.
- ``fabric_rst_n`` is the AHB-Lite HRESETn: asserted at any time and released
  synchronously to ``fabric_clk``, within the 1.0 ns input budget, with
  ``fabric_clk`` running. ``ahb_hreadyout`` is high from the first edge that
  samples it low, and an access in the first cycle after it is served.

Port budgets
------------

The budgets outside the pins are those of the interface note: 445 ps for
arrivals and decisions, 555 ps for departures, 610 ps for fabric credits (all on
``core_clk``), and 1.0 ns for AHB-Lite on ``fabric_clk``. They count from the mean
clock arrival at the block's registers. Each pipe's arrival and decision pins stand
level with its partition, in pipe order, so the adjacent blocks see eight short
and equal routes.

Test
----

``scan_en`` selects shift, and also enables every clock gate. ``test_mode`` makes
the core reset synchronizer pass the reset pin straight through. There are six
chains, all shifting at 10 ns: chains 0 to 3 run through the eight partitions in
the order 7, 5, 3, 1, 0, 2, 4, 6 (8,208 to 8,216 flops each), chain 4 holds the
top's core-clock registers (3,622) and chain 5 its fabric-clock registers (93).
No chain crosses a clock domain. The reset synchronizers are not scanned.

Power
-----

The block routes signals on M1 to M7. M8 and M9 carry its supply grid, with 1.8 um
straps every 6 um for each rail on both layers, and each partition takes its
supply through the via stacks where the top's M7 straps cross its M6 pins (378 a
rail, with a pair of straps on each partition's centre line). The grid is meant to
be fed from bumps on a 40 um pitch for each rail, the two rails alternating along
shared rows, with 16 um pads. ``make power-sources`` writes those feed points, and
the partition's via stacks, into the sign-off configurations. The static IR-drop
budget is 3% for each rail, shared as 2.2% for the top and 0.8% inside the
partition.

The sign-off command places each partition's current at one node on each of its 14
supply straps, all on the partition's centre line, which is harder on the grid than
the partition's real draw along the whole of every strap. The own check
``top-ir`` puts an equal share of each partition's power on every one of its via
stacks. The figures of both are in the README, by run.

Known limits of this delivery
-----------------------------

- The sign-off status of each revision is in the README, with the runs that gave it.
- The register files have a typical view only, so their paths carry a 10% derate
  and their power rests on their Liberty clock energy and the specification's 3 mW.
- The IR checks treat the bumps as ideal sources, with no bump or package resistance.
- The ECN registers of a partition take effect for arrivals accepted at the partition
  at the edge that samples the register bus's request or later. Seen from the AHB pins
  that edge is not fixed, because each access crosses from ``fabric_clk`` to
  ``core_clk``, so software that needs a clean change of profile stops the class's
  traffic around the write.
