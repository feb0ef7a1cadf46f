Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second reading of the plan
added five cases (S1 to S5). Each row gives the failing case, its severity, what
changed, and the testbench run or flow script that covers it. Bench runs are named
by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Free 1,000, alpha 3, level 0 give a threshold of 125. A 144-cell arrival to
       a VOQ holding 5,000 cells makes ``threshold - cells`` wrap to 524,269 in 19
       bits, and the packet is admitted. With A1 then A2 plus a same-edge
       departure D on one VOQ, merging D in P2 loses it when P3 takes A1's result.
     - high
     - P2 registers the signed 21-bit limit ``threshold - cells + dep_cells``. A
       negative limit drops. D is applied after the P3 select.
     - ``+test=threshold``
   * - R2
     - Arrivals to VOQ 0 every cycle hold bank 0, so bank-0 departures can never
       drain, ``dep_ready`` falls for good and a counter read of bank 0 hangs the
       bus.
     - high
     - An arrival whose word comes by forwarding and whose successor has the same
       VOQ releases its bank to departures, drains and counter reads. A counter
       read that waits 256 cycles ends with ERROR. The specification states the
       pattern that still holds a bank.
     - ``+test=hot_voq``
   * - R3
     - After a core reset the skid buffers take departures while the partitions
       are still in reset or initialising, and a register read in the first fabric
       cycle returns stale data with OKAY.
     - high
     - ``init_done`` gates ``depK_ready``. Each skid buffer takes its partition's
       delayed reset. Pipe accesses before ``init_done`` end with ERROR.
     - ``+test=core_reset``
   * - R4
     - A fabric reset while an acknowledge is high lets the next read complete on
       the stale acknowledge. A core reset during a write gives ERROR, and the core
       then performs the write anyway.
     - high
     - After a fabric reset the slave waits for the acknowledge to be low. After a
       core reset the register block waits to see the request low. The core reset
       is stretched for the fabric side.
     - ``+test=core_reset``, ``+test=fabric_reset``
   * - R5
     - A same-VOQ arrival and departure accepted together at the top pins. The
       skid buffer delays the departure by a cycle, so the rule stated at the
       partition pins mispredicts the decision at the top pins.
     - medium
     - The rule is stated at the partition pins, the skid buffer's cycle is added at
       the top pins, and the reference model includes the skid buffers.
     - ``+test=same_voq``
   * - R6
     - Arrivals at 1,000, 1,010 and 1,020 and a departure at 1,100 leave head age
       at 1,000, because only an arrival into an empty VOQ writes it.
     - medium
     - Head age is defined as the enqueue time of the first packet admitted since
       the VOQ was last empty, meaningful only while the depth is not zero.
     - ``+test=age_counter``
   * - R7
     - A 64-bit counter read as two 32-bit accesses while the packet count crosses
       bit 32 assembles a torn value.
     - medium
     - A low-word read latches the whole word; the high word comes from the latch.
     - ``+test=age_counter``
   * - R8
     - Final revision: an LFSR seeded with ``pipe_id`` stays at zero in pipe 0, and
       seeds 1, 2 and 4 put three pipes one cycle apart on one sequence.
     - medium
     - Seeds from a table of eight non-zero values far apart on the sequence.
     - Final-revision bench (not yet written)
   * - R9
     - A 145 x 73 um outline is 51.8% used in the base and 54.7% in the final,
       and the outline is frozen at the base.
     - high
     - The outline is sized for the final revision at 52%.
     - floorplan check on the placed partition in CI, and on the routed one in make signoff (48.2%, run s03)
   * - R10
     - Eight partitions and seven channels fill a 700 um die, leaving no room for
       the credit tracker or the AHB band.
     - medium
     - North band 25 um, south band about 8 um, die height fixed from measured
       areas.
     - top floorplan runs (band depths and channel widths)
   * - R11
     - (Partly rejected: each macro has 45 VDD and 45 VSS strips, not one.) The
       macro's Liberty charges 1.345 pJ on every read and write clock edge, about
       4.8 mW a macro with both clocks running.
     - medium
     - The macro grid crosses the strips with M5 straps. The SRAM wrapper gates
       both macro clocks on the enables. The IR budget uses Liberty energy plus
       3 mW a macro.
     - Partition power and ir checks (run s01)
   * - R12
     - The partition's IR check feeds every M6 pin and the top's ends at those pins,
       so the drop between sparse via stacks is counted by neither.
     - medium
     - M9 straps over every partition at 15 um or closer, and the partition's IR
       check is fed at the top's via-stack positions.
     - Partition ir check fed at the top's via stacks (runs s01 and s03, 0.74%); the top's check is fed at
       the bumps (run s04) and stood in for by the own check top-ir (see Integration notes)
   * - S1
     - VOQs 0 and 4 share bank 0. An arrival to VOQ 0, then an arrival to VOQ 0
       with a departure from VOQ 4 and no more VOQ 0 traffic. If the second
       arrival's freed read slot goes to the departure, both write bank 0 in one
       cycle and one update is lost.
     - high
     - Read and write slots are given away together, and only when the arrival in
       P0 has the same VOQ, so the older write is certain to be left out. The
       scheduling stage moved behind the port registers to make that look-ahead a
       register.
     - ``+test=hot_voq`` (VOQs 0 and 4, counters read back)
   * - S2
     - Two 200-cell departures from one VOQ coalesce to 400 cells, which an 8-bit
       ``occ_sub`` reports as 144, so 256 cells stay used for good.
     - high
     - ``occ_sub`` reports each departure's own cells once, at a fixed delay after
       acceptance, whenever its decrement is applied.
     - ``+test=hot_voq`` (two 200-cell departures, ``SHARED_USED`` checked)
   * - S3
     - After a fabric reset the slave sees the acknowledge low while the register
       block is still busy with an old counter read. Its new write completes on the
       old read's acknowledge and never happens.
     - high
     - The slave holds its request low for four fabric cycles after the reset. The
       register block cancels an access whose request falls before acknowledge,
       suppresses its acknowledge and takes no new request until the register bus
       is idle.
     - ``+test=fabric_reset`` (long counter read, then a write and a read)
   * - S4
     - With a 180 um die the west margin beside each partition is under 14 um, so
       the arrival port buffers stand in rows that get no well taps.
     - medium
     - The west margin is at least 14 um, and the die is widened to match before
       the outline is frozen.
     - top floorplan runs (west margin width)
   * - S5
     - With synchronous resets the registered ready outputs are still high in the
       first cycle of reset, so a transfer is accepted and then cleared.
     - high
     - Each ready is gated with the partition's reset input itself.
     - ``+test=core_reset`` (valid held on every pipe through the reset)

Changes after the review
------------------------

The implementation changed the architecture in the places below. Each is covered by
the bench or a layout run, but none has yet been through a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - port schedule one stage behind the port registers; decision latency 6 cycles
     - the bank release looks one arrival ahead (S1), which must come from a
       register
     - ``+test=workload`` (latency figure), ``+test=hot_voq``
   * - ``cong_level`` and ``occ_free`` registered at the partition pins; occupancy
       lag 5 cycles, the bound
     - the first top placement missed by 345 ps on these wires (run t04)
     - ``+test=lag`` (lag measured from decisions), runs p07 and t05
   * - credit change in two registered steps, thresholds copied into the tracker
     - the eight-operand change and the level compare missed at placement
     - ``+test=lag`` (level seen four edges after a grant), run t05
   * - ``depK_ready`` from ``init_done`` registered in the north band
     - ``init_done`` from pipe 6 missed the 555 ps output budget by 290 ps
     - ``+test=core_reset``, run t05
   * - north band 59.4 um, spine 35.64 um, register block at mid-height, chains
       through pipes 7, 5, 3, 1, 0, 2, 4, 6
     - the credit tracker's size, routing crowding in the spine, chain length
     - runs t05, t08, own scan-shift check

Findings after the freeze
-------------------------

A reading of the frozen base against the AHB-Lite rules found the fault below. The
RTL was changed for it after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - ``ahb_hreadyout`` is low through a fabric reset and for two edges after it,
       because the slave's reset comes through a two-flop synchronizer. AHB-Lite
       requires every slave to drive HREADYOUT high in reset, with HRESETn released
       synchronously to HCLK, so an integrator's interconnect can stall on the
       slave or reject it.
     - high
     - ``fabric_rst_n`` is taken as released synchronously and timed as an input
       with the AHB-Lite budget. The slave's registers sample it directly, and
       ``ahb_hreadyout`` resets high. An address phase at the first edge after the
       reset is served.
     - ``+test=fabric_reset``

Review of the final revision
----------------------------

The final revision's section of the specification was reviewed before its RTL by a
reviewer who had no part in it and was given only the requirements and that
section, with the base sections that it builds on. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With one LFSR step an arrival, the next offset is twice the last plus one bit.
       At k = 8 and q = ``ECN_MIN`` an early drop is followed by another with a
       chance of about one half, runs of eight occur, and from the seed 0x0001 the
       first eight arrivals are all dropped.
     - medium
     - The LFSR moves 16 steps a cycle (a leap-forward XOR network, off the P3
       loop), so consecutive values share no bits; the chance of a drop after a
       drop at k = 8 is then 1/255. The seeds were chosen anew.
     - ``+test=lfsr``, ``+test=ecn_congestion``
   * - F2
     - The two new bounds were registered "beside the limit", which is signed. At
       reset (thresholds 0xFFFFF) an arrival with a one-cell same-edge departure
       gives a bound of 2^20, read as -2^20 in 21 signed bits, and every packet is
       early-dropped.
     - medium
     - Both bounds are unsigned 21-bit numbers, and the depth is compared with them
       unsigned.
     - ``+test=ecn_threshold``, ``+test=ecn_registers`` (reset values with traffic)
   * - F3
     - The register-bus note applied a write to arrivals accepted at edge r or
       later, while the outcomes table said arrivals reaching the scheduling stage
       after the ack, with the exact cycle outside the contract.
     - medium
     - One rule at the partition (edge r). At the AHB pins edge r is not fixed by
       the crossing, so a bench at the top takes it from the register bus.
     - ``+test=ecn_registers`` (write during traffic)
   * - F4
     - With a same-edge departure larger than the depth, q is negative, so a
       threshold of 0 neither marks nor drops that arrival, while an empty VOQ
       without a departure is dropped.
     - low
     - Stated as the rule: such an arrival is never marked or early-dropped.
     - ``+test=ecn_threshold``
   * - F5
     - The ``LFSR`` register was described as the state of the next accepted
       arrival, which disagreed with the read timing.
     - low
     - The register returns the state between edges r and r+1, given exactly.
     - ``+test=lfsr``
   * - F6
     - The ack timing of plain register reads was not given, so a bench could not
       check when an ``LFSR`` read samples the state.
     - low
     - Reads outside the counter and age windows are acked between edges r+1 and
       r+2 with the value held between edges r and r+1.
     - ``+test=ecn_registers``
   * - F7
     - An LFSR that moves only on arrivals lets two pipes fall into step under
       uneven load: pipe 1 idle for 8,192 cycles while pipe 0 runs, then both draw
       the same values every cycle.
     - low
     - The LFSR runs every cycle from reset, so the pipes stay at least 7,710
       steps apart for good.
     - ``+test=lfsr`` (pipes under identical traffic)

The reviewer found sound: the polynomial (maximal), the offset range and the ramp's
chance, the sum widths, the case of ``ECN_MIN`` above ``ECN_MAX``, the order of
the reasons, the reset values, and that the P3 loop gains one compare in parallel
and no stage, so the decision latency and the occupancy lag stay as in base.

Spare cells and the metal revision
----------------------------------

The spare-cell plan and the ``metal1`` rule were reviewed before the change's RTL
and layout script were written, by a reviewer who had no part in them and worked
concrete cases through the plan, the RTL and a trial placement of the spares on the
final's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The top's spares stood only in the regions' boxes, but the regions are
       released before detailed placement. In three layouts 63 to 69 of the
       register block's 244 flops lay more than 20 um from every cluster, and the
       patch took clusters 29 to 40 um from ``response_data[0]`` and
       ``core_rst_top_n``, with about 64 um of new wire on the first.
     - high
     - Spares cover every row of the top outside the partitions and the channels
       between them. Each patch gate takes the spare nearest the registers that it
       reads or feeds. Layout keeps 85 ps more setup on the response registers' D
       paths, and the stage stops on negative setup or hold.
     - ``spare_reach`` of the top floorplan check; the metal1 stage's slack check
       and endpoint comparison
   * - M2
     - The delay budget claimed that a one-gate fix at full reach fits the 40 ps
       margin, but 52 ps of wire and a 20 ps gate already exceed it, and a real
       two-gate fix measured 76 ps at about 30 um.
     - medium
     - The specification budgets about 85 ps for a two-gate fix at 20 um and says
       which paths have that slack beyond the level's target.
     - the metal1 endpoint comparison
   * - M3
     - The rebuilt final partition with spares measures 51.99% against the 52%
       bound, where the plan expected 51.82%.
     - medium
     - The figure and its 0.66 um2 margin are stated. The bound is kept.
     - ``utilization`` of the partition floorplan check on the routed layout
   * - M4
     - The macro channels, kept out of the spare plan, hold lane and read-data
       logic and 507 flops besides hold buffers, up to 37 um from a cluster.
     - medium
     - Channel sites get a reach of their own, 42 um, checked like the 20 um
       elsewhere, and the cost of a fix there is stated.
     - ``spare_channel_reach`` of the partition floorplan check
   * - M5
     - Skid buffers, credit-tracker flops and the reset registers lay outside the
       three spare regions, up to 218 um from a cluster.
     - medium
     - As for M1: the top's whole own rows are covered.
     - ``spare_reach`` of the top floorplan check
   * - M6
     - The interface note and the bench still expected ERROR for unmapped reads of
       the top window, so the bench would fail on ``metal1``.
     - medium
     - The interface note gives the ``metal1`` rule beside the final's, and the
       bench and model changes are a patch in ``eco/metal1``.
     - ``+test=metal1``
   * - M7
     - The grid took its line count by rounding, so in the spine's middle the lines
       stood 22 um apart and the grid alone did not reach 20 um.
     - low
     - The line count is rounded up.
     - ``spare_reach``
   * - M8
     - The patch table said that the old next state of bit 0 is 1 exactly when the
       ID is read, which is not true on its own (an ``ACK`` after an odd pipe word).
     - low
     - Bit 1 now reads the register block's reset instead of bit 0's old next
       state, which also keeps that late signal off bit 1's path.
     - ``make metal1-equivalence-routed-top``

The reviewer found sound: the AHB-Lite sequences of unmapped reads and writes of the
top window, alone, back to back in both orders and after each reset, with the
slave's own refusals; the gate patch against the ``metal1`` RTL over every state
encoding, every ``reg_addr`` value, ``reg_write`` and reset (4,194,304 cases); the
cluster area and the partition's share; the reach where the plan claimed it; the
staggered grid's covering radius; and the tie fanout.
