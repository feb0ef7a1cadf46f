Ouray-VOQ specification
=======================

Ouray-VOQ is the ingress admission engine of a deep-buffer line-card switch.
Packets are buffered in HBM in 64-byte cells. Eight ingress pipes each own 512
virtual output queues (VOQs), one for each of 64 fabric destinations and 8 traffic
classes. Every core cycle each pipe admits or drops one arrival and applies one
departure, so the block makes 8 decisions a cycle, 7.2 G decisions/s at 900 MHz.

The block is built for ASAP7 as a hardened partition, ``voq_partition``, placed
eight times (``u_pipe0`` to ``u_pipe7``) under the top level ``voq_top``. Ports,
formats, registers and the cycle rules seen at the pins are in the interface note
(Ouray-VOQ interface). This note gives the design behind them.

Revisions
---------

- ``base``: the mark bit of the decision is tied to 0, and reason 3 is never given.
- ``final``: adds ECN marking and probabilistic early drop. It keeps the outlines,
  pins, macro placements and both latency bounds of the base.
- ``metal1``: the final with two changes to the register block, made in the metal
  layers of the final's routed top alone (see Metal revision metal1). ``ID`` reads
  0x564F5102, and a read of an unmapped offset in the top window completes with
  OKAY and reads as zero. The partition is the final's.

Admission
---------

For an arrival to VOQ v (destination d = v[8:3], class c = v[2:0]) with ``cells``
cells:

1. ``threshold = min(free >> (ALPHA[c] + level[d]), 2^19 - 1)``, where ``free`` is
   the broadcast free shared buffer and ``level[d]`` the destination's congestion
   level. A shift of 22 or more gives 0.
2. The packet is dropped with reason 2 (shared buffer exhausted) when ``cells`` is
   larger than ``free``.
3. Otherwise it is dropped with reason 1 (dynamic threshold) when
   ``depth - dep_cells + cells > threshold``, in signed arithmetic. ``depth`` is
   the VOQ's cell depth before a departure to the same VOQ accepted at the same
   edge, and ``dep_cells`` that departure's cells (0 if there is none).
4. Otherwise it is admitted.

The hardware registers the signed limit ``threshold - cells + dep_cells`` in P2,
and P3 admits when ``depth <= limit``. A negative limit therefore always drops. The
limit is 21 bits wide with its sign, so no packet larger than the threshold can be
admitted by a wrapped difference.

An admitted arrival adds its cells, one packet and its bytes to the VOQ's counter
word, and writes its timestamp as the tail age. When the VOQ was empty (cell depth
zero after the same-edge departure), it also writes the timestamp as the head age.
Head age is the enqueue time of the first packet admitted since the VOQ was last
empty, and means nothing while the depth is zero.

A departure subtracts its cells, one packet and its bytes. Each field saturates at
zero, and a saturation sets ``STATUS`` bit 0. With a same-edge departure each field
becomes ``max(field - departure, 0)``, plus the arrival's cells, packet and bytes
when it is admitted. The compare of rule 3 counts a
same-edge departure in full, even beyond the depth, while the stored fields
saturate at zero.

Cell depth never exceeds 2^19 - 1, because the threshold saturates there. With at
most 64 bytes a cell and one cell or more a packet, the byte and packet counts fit
their 25 and 19 bits.

Counter banks and map
---------------------

Each partition has six ``fakeregfile_128x64`` macros (128 rows of 64 bits, one read
and one masked write port). Four are counter banks and two hold the head and tail
ages.

- VOQ v lives in counter bank ``v[1:0] ^ v[4:3]``, row ``v[8:2]``. One busy class or
  one busy destination spreads over all four banks.
- Age rows are ``v[8:2]`` and the 16-bit lane is ``v[1:0]``, written with the bit
  mask.
- A read presents the row at the end of a cycle and the data arrives in the next
  one (218 ps clock-to-output at the typical corner, 240 ps with derate). A write is
  committed at the clock edge that ends the cycle in which it is presented.
- The SRAM wrapper gates each macro clock with the port's enable, because the
  macro's Liberty charges 1.345 pJ on every clock edge.

After reset the initialisation walk writes zero to the 128 rows of all six macros,
one row a cycle. It writes row 0 in the last cycle of reset and row r after edge
r-1, counting edge 0 as the first that samples the reset high. ``arr_ready``,
``dep_ready`` and ``init_done`` stay low until ``init_done`` rises at edge 130.

Pipeline
--------

Cycle 0 is the edge at which the partition accepts an arrival. Every operation
moves one stage a cycle, and none ever waits.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - P0
     - 0 to 1
     - port registers for the arrival and the departure; bank and row decode
   * - P1
     - 1 to 2
     - port schedule; coalescing-buffer lookup, take, merge and allocation; read addresses to the banks; congestion level (64:1 select from the level bus registered at the pins) and class shift lookup
   * - P2
     - 2 to 3
     - read data selected by bank; forwarding from the results of two and three cycles back; taken pending decrement merged; threshold from the free figure registered at the pins; signed limit registered
   * - P3
     - 3 to 4
     - select between the P2 word and last cycle's results, compare, admit and update; decision, occupancy deltas and write data registered
   * - P4
     - 4 to 5
     - bank and age writes, committed at edge 5; decision moved to the east port register
   * - out
     - 5 to 6
     - decision at the east pins

The decision is at the pins between edges 5 and 6, within the 7-cycle bound.
The plan had the schedule one stage earlier, in the cycle of the pin transfer. We
moved it behind the port registers because the port schedule looks one arrival
ahead (see read and write slots) and that look-ahead must come from a register,
not from a pin with 445 ps of its budget already spent. It costs one cycle of
latency and no throughput.

Three read-modify-write lanes share the four banks, and each bank serves one read
and one write a cycle. All lanes have the same latency, so a lane that holds a bank
in P1 also holds its write port in P4, three cycles later.

- Lane A carries the arrival.
- Lane D carries the departure when it can have its bank.
- Lane C carries a drain of one coalescing-buffer entry, or, when no entry can
  drain, a counter read for the register bus.

An update is an operation of lane A (a released arrival too), of lane D or a drain. A counter read is not an
update: it writes nothing and is never forwarded.

Forwarding
~~~~~~~~~~

A bank write lands at the edge that ends P4. A read presented at that same edge
is never relied on to see it. An operation in P2 therefore compares its VOQ with
the updates that entered P1 two and three cycles before it (up to six results,
held in the P4 and the P5 result registers) and takes the youngest match in place
of the read data. In P3 it selects between that word and the results that the
three lanes registered in the previous cycle (the updates one cycle older). The
loop that closes in P3 is a 4:1 select, a compare of the depth with the registered
limit, three parallel adders and the admit select.

No two lanes hold the same VOQ in one cycle, so at most one result matches in each
cycle.

Read and write slots
~~~~~~~~~~~~~~~~~~~~

In P1 each lane is given its bank as follows.

1. Lane A holds its bank, unless it releases it. The arrival releases its bank when
   an update to its VOQ entered P1 in one of the three previous cycles (so the word
   comes by forwarding and no read is needed), and the arrival now in P0 has the
   same VOQ (so that younger arrival will write the row, and this one's write can
   be left out). A released arrival neither reads nor writes its counter bank; its
   age writes go ahead.
2. The departure in P1 is merged into the arrival when both have the same VOQ.
   Otherwise it takes lane D when its bank is not held by lane A. Otherwise it goes
   to the coalescing buffer.
3. Lane C drains the lowest-numbered valid entry whose bank is held by neither
   lane A nor lane D, and whose VOQ is neither the arrival's nor the departure's.
4. When no entry drains, lane C issues a waiting counter read when its bank is held
   by neither lane and no valid entry uses that bank.

Because the write slot follows the read slot, a bank's read and write ports are
given away together, and only when the older write is certain to be left out. A
freed read slot alone is never reused.

A lane that holds its bank and whose VOQ has an update in flight skips the read
(the macro's read clock does not run). Every update that holds its bank writes its
row in P4.

One VOQ that takes an arrival every cycle therefore leaves its bank free for
departures, drains and counter reads. Arrivals to one bank in every cycle hold it
in each cycle whose next arrival has another VOQ, so a rotation over two or more
VOQs of one bank holds it in every cycle. Departures to it then wait in the coalescing buffer, ``dep_ready`` falls once the buffer is full,
and a counter read of that bank ends with ERROR after 256 cycles.

Coalescing buffer
~~~~~~~~~~~~~~~~~

The buffer has ``COALESCE_ENTRIES`` entries (planned 16, accepted 8 to 32). Each
entry holds a VOQ and its pending cells, packets and bytes, with the widths of the
counter word.

- A departure sent to the buffer merges into the entry of its VOQ when there is one,
  else it takes the lowest-numbered entry that was free at the start of the cycle. An entry's fields wrap at their
  widths, which only departures outside the contract can reach.
- An update in P1 whose VOQ has an entry takes that entry, frees it in the same
  cycle, and applies the pending decrement in its P2 merge. No update to that VOQ
  entered P1 in the cycle before (it would have taken the entry), so the P3 select
  never replaces a word that holds a pending decrement.
- ``dep_ready`` is registered. It is high in a cycle when at least three entries
  were free at the edge that began it. Two departures may already be in P0 and P1
  when it falls, and one more is taken in that cycle, so the buffer never
  overflows.

Arrival throughput never depends on the buffer. Fewer entries back-pressure
departures sooner.

Counter reads
~~~~~~~~~~~~~

A ``COUNTER_LO`` read waits in the partition for a lane C slot under rule 4, which
looks at the buffer entries as they were at the start of the cycle. Its
word passes P2 and P3 like an update's, so it includes every update that entered
P1 before it, and it is latched whole. ``COUNTER_HI`` returns the upper half of
that latch at once. A read that has not issued 256 cycles after its request is
acked with ``reg_error``. Dense traffic to one bank can hold it or leave a pending
entry on it in every one of those cycles, so a read can time out without the
rotating pattern too. Age reads use the age macros' read ports, which nothing else
uses.

ECN marking and early drop (final revision)
-------------------------------------------

The final revision adds ECN marking and probabilistic early drop to the admission
rule. Each traffic class c has a minimum ``ECN_MIN[c]``, a maximum ``ECN_MAX[c]``
and a slope ``k = ECN_SLOPE[c]`` with a mark flag ``m = ECN_MARK[c]``, all written
over the register bus. Each partition has a 16-bit LFSR that supplies one random
value to every arrival.

For an arrival to VOQ v of class c, let ``q = depth - dep_cells`` (signed), the
depth that the arrival finds after a same-edge departure, and let ``r`` be the
arrival's LFSR value. Then:

- ``offset = r >> (16 - k)``, so the offset lies in 0 to 2^k - 1 and k = 0 gives 0;
- ``ramp = ECN_MIN[c] + offset``.

``q`` is negative only when a same-edge departure is larger than the depth, which
underflows the counter. Such an arrival is never marked or early-dropped, even
with a threshold of 0.

Rules 1 to 3 of the admission rule come first, unchanged. The rule then goes on:

4. The packet is dropped with reason 3 (early drop) when ``q >= ECN_MAX[c]``, or
   when ``m`` is 0 and ``q >= ramp``.
5. Otherwise it is admitted, with the mark bit set when ``m`` is 1 and
   ``q >= ramp``.

A dropped packet never carries the mark. Between ``ECN_MIN`` and
``ECN_MIN + 2^k - 1`` the chance of a mark (or of an early drop when ``m`` is 0)
rises by about 2^-k a cell, and from ``ECN_MIN + 2^k - 1`` up it is 1. The sums
are exact: ``ramp`` is at most 2^20 - 1 + 2^15 - 1, and with ``dep_cells`` added
below it still fits 21 bits, so nothing saturates or wraps. When ``ECN_MIN`` is above ``ECN_MAX`` no packet is marked, and
the early drop starts at ``ECN_MAX``. After reset both thresholds are 0xFFFFF,
which no depth reaches, so the final revision then decides exactly as the base.

The LFSR has the polynomial x^16 + x^15 + x^13 + x^4 + 1 in Fibonacci form. One
step gives ``{s[14:0], s[15] ^ s[14] ^ s[12] ^ s[3]}``, with a period of 65,535 and
never zero. The LFSR moves 16 steps at every edge, so that consecutive values share
no bits. Each bit of the next state is an XOR of state bits, and the period stays
65,535 because 16 and 65,535 have no common factor. With single steps, the offset of
one cycle would be twice the last one plus a bit, and drops would come in runs.

The LFSR runs in every cycle, whether an arrival comes or not. It holds the pipe's
seed while the partition samples its reset input low. Let edge 0 be the first edge
that samples the reset high. The state between edges e and e+1 is then S(e+1),
where S(0) is the seed and S(n+1) is S(n) moved 16 steps. An arrival accepted at
the partition at edge a uses S(a+2), the state of its P1 cycle.

The seed of pipe p is the state 7,710 x p single steps after 0xACE1. All eight
pipes move together, so at any time two pipes stand at least 7,710 steps apart, and
at least 7,710 cycles apart on the sequence that they draw. No two pipes draw
related values in one cycle, or the same values within 7,710 cycles of each other.

.. list-table::
   :header-rows: 1

   * - pipe
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - seed
     - 0xACE1
     - 0xAE34
     - 0x6262
     - 0x5FCC
     - 0xDF50
     - 0xEEE0
     - 0x9B96
     - 0xBC1D

A core reset returns the LFSR to the seed. The state can be read from the ``LFSR``
register.

In the pipeline the LFSR value is taken in P1, where the class also selects its
thresholds and slope. P2 forms ``ramp + dep_cells`` and the early-drop bound
(``ECN_MAX + dep_cells``, or when ``m`` is 0 the smaller of that and
``ramp + dep_cells``), both unsigned 21 bits, and registers them beside the
limit. The depth is compared with them as an unsigned number. P3 compares
the forwarded depth with both bounds in parallel with the limit compare. The
early-drop result joins the admit select, and the mark result only goes to the
decision register, so the P3 loop gains one compare in parallel and no stage. The
decision latency and the occupancy lag are those of the base.

A register write takes effect as an ``ALPHA`` write does, for arrivals accepted at
the partition at the request's edge r or later. P1 selects and registers the
class's values, so an arrival never mixes old and new values. Seen from the AHB
pins, edge r follows the access by a number of core cycles that the clock crossing
leaves open, so a bench at the top takes r from the register bus.

Occupancy and congestion
------------------------

Each partition reports, in P4 of every operation, the admitted cells of its
arrival (``occ_add``) and the cells of the departure accepted at the same edge
(``occ_sub``). A departure's cells are reported once, at this fixed delay, however
long its decrement waits in the coalescing buffer. A merged departure of up to 255
cells fits the 8-bit field, where a coalesced decrement would not.

The top keeps the shared counter in the occupancy hub at mid-height:

- edge a+5: the eight reports are summed into a registered total of added and of
  removed cells, and each pipe's reports are registered as they come;
- edge a+6: ``SHARED_USED`` and each ``PIPE_USED[K]`` (from its own registered
  reports) are updated, saturating at
  zero, and ``free = BUF_SIZE - SHARED_USED`` (zero when negative) is registered and
  broadcast on ``occ_free``;
- each partition registers ``occ_free`` at its pins;
- P2 of a later arrival registers its limit from that copy.

Five registers stand between a decision and the compare that sees it: the
partition's delta register, the top's sum register, the shared counter, the
partition's input register and the P2 limit register. An arrival accepted at edge a
sees the occupancy of arrivals accepted at edge a-5 or earlier, a lag of 5 cycles,
the bound. The plan kept the fifth cycle for a register on the longest wire, and
the first top placement showed that it is needed: the wire from the hub to pipe 0
took 760 ps and the partition's threshold logic 660 ps, against one 1,081 ps cycle
(run t04). The partition registers the figure at its pins, so the wire and the
threshold logic each get a cycle. The congestion levels are registered at the
partition pins for the same reason (900 ps of wire from the north band to pipe 7).

The credit tracker in the north band keeps a signed 16-bit balance for each of the
64 destinations:

- edge e: a grant (``crd_valid``) and the departures accepted at the top pins are
  registered;
- edges e+1 and e+2: each destination's change, the grant minus the cells of every
  one of the eight departures to it, is formed in two registered steps;
- edge e+3: the balance is updated, saturating at -32768 and 32767;
- edge e+4: ``level[d]``, the number of thresholds i = 1 to 7 with
  ``balance[d] < CONG_THRESH[i]``, is registered and broadcast on ``cong_level``.
  The tracker compares against its own registered copy of the thresholds, so the
  register block in the south band is not on this path. The copy follows the
  ``CONG_THRESH`` registers one cycle later, so a write reaches ``cong_level`` two
  cycles after the register block performs it, long before the AHB transfer
  completes.

The partitions register the level bus at their pins, so an arrival accepted at edge
e+4 or later sees the new level. After reset every
threshold is -32768, so every level is 0.

Departure skid buffers
----------------------

Each pipe's departures are registered once in a two-entry skid buffer beside the
north pins, so the 555 ps input budget covers only the pin and the partition gets a
whole cycle. Each buffer stands at the foot of the north band, right under its own
pins, so the pins of pipes 4 to 7 at the east end of the edge feed buffers at the top
of the spine, and their lanes run straight down it. The buffer presents its oldest entry to the partition, which takes it
when ``dep_ready`` is high. ``depK_ready`` is registered from the buffer's fill
level, then gated with the partition's ``init_done`` registered in the north band
and with a copy of the partition's reset register placed there. ``init_done``
comes from as far as pipe 7, so it is registered before it meets the 555 ps output
budget. A skid buffer is reset with its partition's delayed reset. A departure
accepted at the top at edge e reaches the partition at edge e+1 at the earliest.

Register block and AHB-Lite slave
---------------------------------

The AHB-Lite slave lives in the fabric domain at the south end. It carries every
access to the core-domain register block over a four-phase request and acknowledge
handshake, with a two-flop synchronizer on each of the two levels. The slave holds
address, write flag and write data stable while its request is high, and the
register block holds read data and the error flag stable while its acknowledge is
high. Both are qualified by the synchronized level. The slave loads its fields only
at the edge that raises the request, from the address phase that it registered and
from HWDATA, which the master holds through the wait states, and the register block
writes its response only in the states before it raises the acknowledge. Neither is
reset, so a reset of one side never changes data that the other side may still
sample. A write that a fabric reset cuts off is therefore performed as written or
not at all, and a read whose acknowledge reached the slave before a core reset
completes with its own data. The register block holds
``BUF_SIZE`` and ``CONG_THRESH``, reads the status of the occupancy hub and credit
tracker, and drives the register bus to the partitions, where ``ALPHA`` and
``STATUS`` live beside their users. ``INIT_STATUS`` and the ``init_done`` check of
a pipe access use ``init_done`` registered once in the top. A top-register access
takes one more core cycle than a plain register read, because the credit tracker
registers the ``CREDIT_BALANCE`` index beside the balances before its 64:1 select.

An access runs as follows.

1. The slave takes the address phase, checks the size and alignment, and answers at
   once with ERROR when they are wrong, when the address is unmapped, or while the
   core domain is in reset.
2. Otherwise it holds ``ahb_hreadyout`` low and raises its request, taking the
   write data at that edge.
3. The register block sees the request, performs the access, and raises its
   acknowledge with the read data and the error flag. A pipe access whose
   ``init_done`` is low ends with the error flag at once.
4. The slave sees the acknowledge, completes the transfer (OKAY in one cycle, ERROR
   in two), and lowers its request. The register block then lowers its acknowledge.
5. The slave raises no new request until it has seen the acknowledge low.

Resets
~~~~~~

The core reset is synchronized at the top and registered once, and that register
drives a second one beside each partition and each skid buffer, and one at
mid-height for the credit tracker, the hub and the register block. Every core-domain block,
partitions and top alike, therefore samples its reset high from edge 4 and is
cleared at the same edges. The occupancy hub sums what the partitions report, so a
hub that left reset one edge before them would add the report of an arrival that the
reset killed, and no departure would ever remove those cells. A pulse that one
``core_clk`` edge samples low is a whole reset, since every stage of the pipeline
holds it for a cycle.

Every functional flop has a synchronous reset, because the ASAP7 scan flops have no
asynchronous one, except the fields that the handshake holds across the clock
crossing (below). The reset synchronizers are not scanned, and in test mode they pass
the pin straight through.

The fabric reset is released synchronously to ``fabric_clk`` by its source, as
AHB-Lite requires of HRESETn, so it needs no synchronizer and is timed as an input
with the AHB-Lite budget. The slave's registers take it directly. Its
``ahb_hreadyout`` register resets high, so the slave shows ready through a fabric
reset and can take an address phase at the first edge after it. At the RTL freeze
the pin still went through a two-flop synchronizer and ``ahb_hreadyout`` reset low,
which breaks the AHB-Lite rule for reset (design review, finding R13).

Each ready output is gated with the partition's reset input itself (``depK_ready``
with the copy of that reset register beside its skid buffer). A registered
ready would still be high in the first cycle of reset, and the transfer it accepted
would be cleared by the same edge.

The handshake recovers from a reset of either side.

- After a fabric reset the slave holds its request low for four fabric cycles, and
  then until it sees the acknowledge low. Within the clock periods that the
  integration notes allow (Clocks and resets), an acknowledge that the register
  block raised for the access that the reset cut off has then fallen at the slave
  before the slave samples it for the next access. A new access waits with
  ``ahb_hreadyout`` low meanwhile.
- When the register block sees the request fall before it has acknowledged, it
  cancels the access. It still waits for the partition's ack, suppresses its own,
  and takes no new request until the register bus is idle. So an old access can
  never answer a new one.
- After a core reset the register block takes a request only once its reset flag
  has fallen and it has seen the request low. The synchronizer clears to low, so a
  low seen during the flag is not trusted.
- The core domain drives a reset flag to the slave, held high through the reset and
  for seven core cycles after it, so that the slave sees every core reset (at least
  three fabric cycles). While the slave sees the flag, a waiting access and every new
  one end with ERROR.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``, mode ``func``
     - 1.111 ns
     - 30 ps
     - 8 ps
   * - ``fabric_clk``, mode ``func``
     - 2.0 ns
     - 60 ps
     - 8 ps
   * - both, mode ``shift``
     - 10 ns
     - as above
     - 8 ps

Timing is signed off at SS (0.63 V, 100 C) and FF with 5% on-chip variation. The
two clocks are asynchronous. Crossings occur only in the top, between the AHB slave
and the register block, and each is a synchronizer or held data qualified by one,
bounded by a 1.0 ns maximum delay.

The design has full mux-D scan. Clock gates are integrated clock-gate cells behind a
wrapper, with the test enable tied to ``scan_en``. Each partition has four chains.
Both levels declare their scan ports in the RTL, with the outputs tied low, and
layout stitches the flops between them. A partition chain's last flop drives its
port through a buffer of its own beside it, so that the port's wire and hold buffers
stay off the flop's functional net. The top's RTL joins the partitions' chains
(see Floorplan for the order), and layout adds the top's own, one for each clock
domain. No chain crosses a domain, and none ends on a synchronizer's first
stage.

Port budgets of the partition
-----------------------------

The partition's budgets follow from the top's budgets and the top's wires, about
0.5 ps/um on buffered M4 to M7 routes. The top wire runs from a north-band or
mid-height register to the farthest partition, at most about 700 um.

.. list-table::
   :header-rows: 1

   * - ports
     - source or sink at the top
     - partition budget
   * - ``arr_*`` in, ``arr_ready`` out
     - top west pins, 445 ps outside, a few microns away
     - 500 ps in, 500 ps out
   * - ``dec_*`` out
     - top east pins, 445 ps outside
     - 500 ps
   * - ``dep_valid``, ``dep_data`` in
     - skid buffer register in the north band
     - 450 ps
   * - ``dep_ready`` out
     - skid buffer fill logic in the north band
     - 600 ps
   * - ``cong_level`` in
     - level register in the north band
     - 700 ps
   * - ``occ_free`` in
     - free register in the hub
     - 700 ps
   * - ``occ_add``, ``occ_sub`` out
     - eight-way sum register in the hub
     - 650 ps
   * - ``reg_*`` in, out
     - register block in the south band
     - 500 ps in, 600 ps out
   * - ``core_rst_n``, ``pipe_id`` in
     - reset register beside the partition, tie cells
     - 250 ps
   * - ``init_done`` out
     - skid buffer gating, register block
     - 600 ps

Sizes
-----

``COALESCE_ENTRIES`` sets the partition's size. It was chosen at the first
synthesis so that the partition comes nearest the planned 22,000 cells: 8 entries
gave about 10,700 cells, 16 gave 13,700 and 32 gave 19,800 (run p01). The
delivered partition has 32 entries, and its planned size is corrected to 20,000
cells (19,808 at run p07). The top's own logic synthesizes to 26,011 cells (run
t05), against the 14,000 first estimated, because the credit tracker alone takes
about 21,000 (448 signed 16-bit comparators, the eight-operand changes in two
steps and the 64 balances). The top's planned size is corrected to 26,000 cells,
and the whole block to about 186,000 synthesized cells before the clock tree and
repair.

Floorplan
---------

The partition is a rectangle about 2:1, sized for the final revision at 52%
utilisation (standard cells with taps, and macros, over the core area). The final
revision adds about 8% to the cells, and clock tree and repair about 15% to the
synthesized area, so the base revision sits near 49%. The six macros take
6 x 8.36 x 33.6 = 1,685 um2.

- The macros stand on the south edge, because rows shorter than 14 um beside a
  macro get no taps. They sit 24 nm above the core edge, where every M4 pin lies on
  a routing track, and no row fits below them (run p10).
- The four counter banks sit in the middle third as two mirrored pairs, pin edges
  facing each other across channels of at least 14 um. The P2 and P3 logic sits
  directly north of them, so the four read buses reach the loop within about
  60 um.
- The age macros sit to the west, on the arrival side.
- A band of placeable rows at least 5 um deep stays along every macro pin edge for
  hold buffers, because the macros ask 50 ps of hold.
- Arrival pins are on the west edge, decision pins on the east edge, and all the
  other pins on the north edge, above the coalescing buffer and departure logic.
- Signals route on M1 to M6. The grid is M1 and M2 rails with M5 and M6 straps,
  power pins on M6, and M5 straps crossing each macro's M4 supply strips.

The partition's core is 149.04 x 74.52 um and its die 151.2 x 76.68 um, sized from
the synthesis of the base revision with 32 entries (19,800 cells) so that the final
revision lands near 51.6%. The layout flow's note derives it.

.. figure:: images/voq_partition_placed.png

   The placed base partition, drawn by ``make images``.

The top holds the eight partitions in one column, all R0, pipe 0 at the north,
with 11.88 um channels between them. Its die is 204.12 x 766.26 um.

.. figure:: images/voq_top_routed.png

   The routed final top, whole die, drawn by ``make final-images-routed``. The north
   end of the placed base top, with the credit tracker and the skid buffers' strip
   at the foot of the band, is ``images/voq_top_placed.png`` (``make images``).

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
     - holds
   * - west margin
     - 15.12
     - arrival port buffers, in rows long enough for taps
   * - east spine
     - 35.64
     - decision buffers, occupancy hub and register block at mid-height, repeaters,
       the clock trunk and the vertical broadcast wires
   * - north band
     - 59.4
     - credit tracker, and the skid buffers in a 5.4 um strip along its foot, each under
       its own pins
   * - south band
     - 8.1
     - AHB-Lite slave and test logic

The plan had a north band of about 25 um and the register block in the south band.
The credit tracker came out at about 19,000 cells of logic and 2,400 registers,
which a 40.5 um band held at the placement density but could not route (28,000
tracks short). It stays in the north, where its grants and departures enter, and its
broadcast is registered at every partition's pins, so the trip to pipe 7 has a whole
cycle. The register block serves every partition, the tracker and the hub, so it
stands beside the hub at mid-height, and its crossing to the AHB-Lite slave in the
south band is bounded at 1.0 ns.

Each pipe's arrival and decision pins are level with its partition's pins.
Departures and credits are on the north edge in pipe order, AHB-Lite and the test
ports on the south edge. The top routes signals on M1 to M7, with every partition
net and every long top net on M4 to M7. The spine was widened from 24.84 um to
35.64 um when detailed routing could not separate the 420 north-south wires that
global routing had packed into its west third (run t08). M8 and M9 carry its power grid, which
reaches the partitions' M6 pins through via stacks where the M7 straps cross them
(see Top power grid).

The partitions' four chains climb through pipes 7, 5, 3 and 1 and come back through
0, 2, 4 and 6, so no hop spans more than two partitions and both chain ends lie near
the scan pins on the south edge. The top adds one chain for its core registers and
one for its fabric registers.

The static IR-drop limit of 3% per rail is shared: 2.2% for the top and 0.8% inside
the partition, whose check is fed at the top's via-stack positions.

Spare cells
~~~~~~~~~~~

Once the base layers of the final revision are released, a fix can only rewire the
metal layers. Both levels therefore carry clusters of unused cells, placed and fixed
before global placement, so that the placer works around them. A cluster holds the
gates that a late fix of control logic needs, ties for its inputs, and one register.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - serves
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the tie of every spare input, and a constant for a fix
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - polarity, and a stronger driver for the way back from the cluster
   * - ``NAND2xp5``, ``NOR2xp33``
     - 4, 4
     - decodes and enables (a 12-bit address compare takes eleven)
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - merging a term into a next-state function
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with an inverter of the cluster, since the kit has no MUX2
   * - ``XOR2xp5``
     - 1
     - a compare or a parity bit
   * - ``DFFHQNx1``
     - 1
     - a register, with its reset made from a NOR2 of the cluster

A cluster is 20 cells on 5.994 um of one row, 1.618 um2. The design resets every
register synchronously, so a spare register with a reset is the plain flop with a
gate of its cluster in front, and no flop with an asynchronous reset is placed. Every
spare input, the flop's clock included, is tied to the tie-low cell of its own
cluster (41 inputs, and the kit sets no fanout limit on the tie), and no spare
output is connected. The spares are in no scan chain and on no clock tree, and repair
never resizes, moves, buffers or removes them.

The reach comes from the delay that a fix can afford at 1.111 ns. A fix takes a
signal to a cluster and brings the result back, so a cluster at distance ``d`` adds
about ``2d`` of wire, each leg driven by a small cell. ``NAND2xp5`` at the slow corner
drives 7.6 ps/fF and a signal wire has 0.173 fF/um, so each um of distance costs
about 2.6 ps, or 1.7 ps where the cluster's ``INVx2`` or ``BUFx2`` drives the way
back. A fix of two gates at the slow corner costs about 50 ps of gates and the
existing driver's extra load, plus the wire: about 85 ps at a reach of 20 um. The
metal1 change measured 73 ps on its worst changed path (``response_data[0]``), whose
cluster stands about 30 um away. A fix therefore fits on a path with 85 ps of setup
slack or more at the slow corner beyond the level's target (40 ps in the partition,
30 ps in the top). Most register, control and configuration paths have that, and the
P3 loop and the departure lanes do not: a fix there needs a new layout. A change of
the register map lands on the register block's response registers, whose read path
from the credit tracker is among the top's longest, so layout repairs their D paths
to 85 ps more setup than sign-off asks.

Clusters start on a staggered grid, lines 20 um apart with clusters 40 um apart on
each line and every second line shifted by 20 um, which puts every point within
20 um of a grid point. A grid point inside a keep-out moves to the nearest free row
run within 10 um, or is dropped, and the placing script then adds a cluster wherever a
row site is still out of reach. Spares avoid the macros with their halos, placement
blockages and the channels.

- In the partition, the channel on a macro's pin side is kept out whole. Its rows
  hold the hold buffers of the macro pins, and also lane and read-data logic, so they
  are not left without reach: every channel site lies within 42 um of a cluster,
  which is set by the 33.6 um macro height from the clusters above the channel mouth.
  Logic in a channel costs a fix up to about 130 ps, so it is fixed in metal only on
  paths with that slack.
- In the top, the channels between partitions carry the partitions' north buses and
  are kept out. Every other row of the top, the north band, the spine, the south band
  and the west margin, lies within 20 um of a cluster. The top's registers are placed
  in regions during global placement, but the regions are released before detailed
  placement, so the register block, the skid buffers and the reset registers can drift
  out of them, and the spares cover the whole of the top's own rows rather than the
  regions.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area (um2)
     - share
   * - partition
     - 22
     - 440
     - 35.6
     - 0.32% of the core
   * - top, own logic
     - 97
     - 1,940
     - 157.0
     - 0.10% of the core

The final partition measured 51.5% utilization without spares (run s11). With them,
the routed final partition measures 51.9% (51.90%) against the floorplan's 52% (run
s26): the 35.6 um2 of spares come with repair and hold buffers around them. The
spares' leakage in sign-off's power runs of the final is 0.25 uW a partition, against
the partition's 0.82 mW, and 1.09 uW in the top, against the top's own 0.32 mW (runs
s26 and s27).

The spares enter at the floorplan and are not in the synthesized netlist. The final
top's synthesized count still moved from 26,728 (run s12) to 26,736 cells (run s27),
because the top's synthesis reads the partition's placed timing views, which changed
with the partition's layout. The floorplan checks of both levels hold the placed and routed
layouts to this plan: the count of each master in every cluster, the reach in and
out of the channels, the fixed status, every input on its cluster's tie and no
output connected.

Metal revision metal1
~~~~~~~~~~~~~~~~~~~~~

``metal1`` changes two things in the register block, which runs on the core clock.
The AHB-Lite slave in the fabric domain is unchanged, and so are its own refusals.

- ``ID`` reads 0x564F5102. Its low byte counts the revisions: 0 base, 1 final, 2 the
  first metal revision of the final.
- A read of an unmapped offset in the top window completes with OKAY and reads as
  zero. A write there still ends with ERROR, as does every other error case of the
  interface note.

The RTL takes the top error flag from writes alone (``reg_write & ~top_writable``),
because every writable offset is mapped. The layout makes the same change with spare
cells of the final's routed top, on the D inputs of three registers. With ``q`` the
inverted output of a register, as ASAP7's scan flops give it, and ``D`` the old next
state:

.. list-table::
   :header-rows: 1

   * - register
     - new next state
   * - ``response_data[0]``
     - ``D & ~(id & top)``
   * - ``response_data[1]``
     - ``D | (id & top)``
   * - ``response_error``
     - ``D & ~(top & ~reg_write)``

Here ``id`` is ``reg_addr == 0`` (a 12-input AND of the address registers' ``q``)
and ``top`` is the ``TOP`` state of the access sequence (``state == 2``). The
response registers have no reset, so the patch needs no reset term. It takes 21
cells: 11 NAND2, 6 NOR2, 1 OAI21 and 3 inverters. It is a scripted stage on the final's routed
database. The stage finds the registers by their RTL names. The gates on the way to a
D pin choose first, each the free spare of its master nearest the register that it
feeds, with the inverter after such a gate beside it, because the old next state
arrives late. Every other gate takes the free spare nearest the mean place of the
registers that it reads, and each register's inverted output is taken from the net
of its buffer tree nearest that spare. The stage moves the spares' input pins from the ties to the new nets and
the three D pins to the new outputs, routes the changed nets again, and stops when
setup or hold is negative afterwards. No instance is added, removed, moved or
resized, and fill and taps stay.

Top power grid
~~~~~~~~~~~~~~

The grid is sized from the current that it carries. Sign-off's power run on the
base gives 353.5 mW at 0.7 V (run s04): 42.0 mW a partition and 17.7 mW in the
top's own cells, so about 505 mA a rail. We size for 70 mA a partition, which
covers the final revision's extra cells with margin, and 590 mA a rail. Each rail
has a bump every 40 um in both directions, 95 for VDD and 76 for VSS, so a VSS bump
carries about 7.8 mA. The top may drop 2.2% of 0.7 V, 15.4 mV.

.. list-table::
   :header-rows: 1

   * - part of the path
     - grid
     - budget
     - estimate
   * - M9 and M8 mesh, bump to the M7 crossings
     - 1.8 um straps every 6 um a rail on both layers
     - 6 mV
     - 1.5 mV
   * - M7 and via stacks down to the partitions' M6 pins
     - 0.544 um straps every 5.4 um a rail over the partitions, 10.8 um elsewhere
     - 3 mV
     - 0.4 mV
   * - margin
     -
     - 6.4 mV
     -

- M8 and M9 carry no signals. The deck allows straps up to 2 um wide and asks 1 um
  between wide straps, so 1.8 um straps every 6 um a rail are the densest grid it
  allows. Each layer then gives a rail 30% of its area, about 1.3 ohm a square at
  sign-off's 0.4 ohm a square, and a 16 um pad covers two or three straps of its
  rail. A bump's current spreading through such a sheet drops about
  ``I R / (2 pi) ln(pitch / pad)``, 1.5 mV at 7.8 mA. The first grid had 1.6 um
  straps every 20 um (M8) and 15 um (M9), about 4 ohm a square, and a pad over one
  strap.
- 0.544 um is the widest M7 strap in the deck's width table. Over the partitions
  the straps stand every 5.4 um a rail, twice as dense as the core grid, because top
  wiring on M7 over the partitions used only 8% of the tracks (run t11). Each
  partition then has 27 straps a rail, and 378 via stacks a rail on its 14 M6
  straps. A stack carries 0.19 mA through six V6 cuts of 8.2 ohm, 0.26 mV. The spine
  and the margins keep the 10.8 um pitch, because the spine's M7 is crowded.
- The partition's own drop check is fed at those 378 via stacks, and the top's check
  ends there.
