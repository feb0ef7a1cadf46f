Ouray-VOQ interface
===================

This note gives what can be seen at the ports and registers of ``voq_top`` and of
its hardened partition ``voq_partition``. It is written to be verified from. Cycle
numbers count rising edges of ``core_clk``. "Accepted at edge e" means that valid
and ready were both high just before edge e.

Formats
-------

All fields are unsigned unless stated.

.. list-table:: Arrival descriptor, 48 bits
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``voq``
     - virtual output queue, destination in 8:3, traffic class in 2:0
   * - 16:9
     - ``cells``
     - packet length in 64-byte cells, 1 to 255
   * - 31:17
     - ``bytes``
     - packet length in bytes, at most 64 times ``cells``
   * - 47:32
     - ``timestamp``
     - enqueue time, free-running 16-bit count of the ingress pipeline

.. list-table:: Departure descriptor, 32 bits
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``voq``
     - queue that the packet leaves
   * - 16:9
     - ``cells``
     - cells removed
   * - 31:17
     - ``bytes``
     - bytes removed

A departure always removes one packet.

.. list-table:: Decision word, 16 bits, valid-only
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``voq``
     - queue of the arrival
   * - 9
     - ``admit``
     - 1 when the packet is admitted
   * - 10
     - ``mark``
     - ECN mark, only on an admitted packet; always 0 in the base revision
   * - 12:11
     - ``reason``
     - 0 admitted, 1 dynamic threshold, 2 shared buffer exhausted, 3 early drop (final revision only)
   * - 15:13
     - ``level``
     - congestion level of the destination that the decision used

Descriptors that break the stated ranges (zero cells, more bytes than 64 per cell)
are outside the contract. The admission arithmetic then still follows the rules
below, and the packet and byte counts wrap.

Top-level ports
---------------

``K`` is the pipe number, 0 to 7. Delays are the budgets outside the pins, in the
functional mode, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - east
     -
     - core clock, 1.111 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     -
     - core-domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     -
     - register-bus clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - south
     - 1.0 ns
     - fabric-domain reset, active low, asserted at any time and released synchronously
   * - ``arrK_valid``, ``arrK_data``
     - in
     - 1, 48
     - core
     - west
     - 445 ps
     - arrival descriptor of pipe K
   * - ``arrK_ready``
     - out
     - 1
     - core
     - west
     - 445 ps
     - high when pipe K takes an arrival
   * - ``decK_valid``, ``decK_data``
     - out
     - 1, 16
     - core
     - east
     - 445 ps
     - decision of pipe K, one cycle per decision
   * - ``depK_valid``, ``depK_data``
     - in
     - 1, 32
     - core
     - north
     - 555 ps
     - departure descriptor of pipe K
   * - ``depK_ready``
     - out
     - 1
     - core
     - north
     - 555 ps
     - high when pipe K takes a departure
   * - ``crd_valid``, ``crd_dest``, ``crd_count``
     - in
     - 1, 6, 10
     - core
     - north
     - 610 ps
     - fabric credit grant of ``crd_count`` cells to destination ``crd_dest``
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 18, 2, 1, 3, 32, 1
     - fabric
     - south
     - 1.0 ns
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - south
     - 1.0 ns
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - south
     -
     - scan shift enable, test mode; ``scan_en`` high also opens every clock gate, so the read and write clocks of every register-file macro run in every cycle
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 6, 6
     - shift
     - south
     -
     - scan chains 0 to 5; the RTL ties chains 4 and 5 low until layout stitches them

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - north
     - clock, and the synchronous reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable and clock-gate test enable
   * - ``arr_valid``, ``arr_data``, ``arr_ready``
     - in, in, out
     - 1, 48, 1
     - west
     - arrivals
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 16
     - east
     - decisions
   * - ``dep_valid``, ``dep_data``, ``dep_ready``
     - in, in, out
     - 1, 32, 1
     - north
     - departures, from the top's skid buffer
   * - ``occ_add``, ``occ_sub``
     - out
     - 8, 8
     - north
     - admitted and departed cells of this pipe, one report a cycle
   * - ``occ_free``
     - in
     - 22
     - north
     - free shared buffer, in cells
   * - ``cong_level``
     - in
     - 192
     - north
     - congestion level of destination d in bits 3d+2:3d
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - north
     - register request; ``reg_addr`` is a word address
   * - ``reg_ack``, ``reg_error``, ``reg_rdata``
     - out
     - 1, 1, 32
     - north
     - register response
   * - ``pipe_id``
     - in
     - 3
     - north
     - pipe number, tied at the top
   * - ``init_done``
     - out
     - 1
     - north
     - high once the initialisation walk has ended
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 4, 4
     - north
     - scan chains; the RTL ties the outputs low until layout stitches them

Handshakes
----------

Arrivals and departures move on valid/ready. A transfer happens at an edge where
valid and ready are both high. Valid must not depend on ready. Valid and data may
change freely while ready is low.

Decisions are valid-only. ``dec_valid`` is high for exactly one cycle for each
accepted arrival, with the decision word on ``dec_data`` in that cycle.
``dec_data`` carries no meaning while ``dec_valid`` is low.

Timing at the partition pins
----------------------------

.. list-table::
   :header-rows: 1

   * - event
     - when
   * - decision of an arrival accepted at edge a
     - ``dec_valid`` high between edges a+5 and a+6 (decision latency 6 cycles)
   * - ``occ_add`` carrying that arrival's admitted cells
     - between edges a+4 and a+5
   * - ``occ_sub`` carrying a departure accepted at edge a
     - between edges a+4 and a+5
   * - congestion level used by an arrival accepted at edge a
     - ``cong_level`` between edges a and a+1
   * - free buffer used by an arrival accepted at edge a
     - ``occ_free`` between edges a+1 and a+2

``occ_add`` and ``occ_sub`` are zero in every other cycle. Each departure's own
cells are reported once, whatever happens to its decrement in the coalescing
buffer.

At the top pins, arrivals and decisions pass straight through, so the decision
latency is also 6 cycles there. A departure accepted at the top at edge e reaches
the partition pins at edge e+1 at the earliest, later when the partition holds
``dep_ready`` low.

Visibility rule
---------------

At the partition pins, the compare of an arrival accepted at edge a sees

- every arrival of its pipe accepted before edge a, with its admit or drop, and
- every departure accepted at edge a or earlier.

At the top pins the departure's cycle in the skid buffer comes first: the arrival
sees departures that reached the partition at edge a or earlier, which is at least
one edge after their acceptance at the top.

The shared-buffer figure that it compares against includes the admitted cells of
arrivals accepted at edge a-5 or earlier, in every pipe, and the cells of
departures accepted at the partition pins at edge a-5 or earlier. The occupancy
lag is therefore 5 cycles, the bound.

A grant or a departure accepted at the top at edge e changes the congestion levels
seen by arrivals accepted at edge e+4 or later.

Ready
-----

- ``arr_ready`` is high after the initialisation walk has ended, and low in every
  cycle in which the partition's ``core_rst_n`` is low. It is never low for any
  other reason.
- ``dep_ready`` is high when the walk has ended, the partition's ``core_rst_n`` is
  high, and at least three coalescing-buffer entries were free at the last edge.
- At the top, ``arrK_ready`` is the partition's ``arr_ready``. ``depK_ready`` is
  high when, at the last edge, the skid buffer held at most one departure and the
  partition's ``init_done`` and reset input were both high, and that partition's
  reset input is high now.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[17:14]``: 0 selects the top registers, 1
to 8 select pipes 0 to 7, and 9 to 15 are unmapped. Inside a pipe's window the
partition's word address is ``ahb_haddr[13:2]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported, and ``ahb_htrans[0]``
is not used (NONSEQ and SEQ are served alike).

The slave refuses at once, with ERROR, a wrong size, a misaligned address, windows 9
to 15, and any access while it sees the core reset flag. For two fabric cycles
after a fabric reset the slave does not yet see the flag, and an access then,
while the core domain is in reset, ends with ERROR after wait states. An unmapped
offset in the top window and a write to a read-only register end with ERROR after
the handshake.
In the metal1 revision a read of an unmapped offset in the top window completes with
OKAY and reads as zero, and a write there still ends with ERROR.

``fabric_rst_n`` follows the AHB-Lite rule for HRESETn: it may be asserted at any
time, and it is released synchronously to ``fabric_clk``, within the AHB-Lite input
budget of 1.0 ns. ``fabric_clk`` runs through the reset. The slave's registers
sample ``fabric_rst_n`` directly, with no synchronizer. From the first edge that
samples it low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and the slave
takes no transfer at any edge that samples it low. An address phase sampled at the
first edge that samples ``fabric_rst_n`` high is taken and served. It waits with
``ahb_hreadyout`` low while the handshake recovers from the reset (see the
specification, section Resets), and is then performed exactly once.

An access completes with an ERROR response when it is not a word access, targets
an unmapped address (in the metal1 revision, a read in the top window excepted),
writes a read-only register, targets a pipe whose ``init_done`` is low, arrives
while the core domain is in reset, or waits more than 256 core cycles for a
counter-bank slot. An ERROR takes two cycles, as AHB-Lite requires. A write that completes with ERROR changes nothing.

Top registers (byte offsets from 0x00000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x564F51nn
     - block identifier; the low byte nn is the revision (0 base, 1 final, 2 metal1)
   * - 0x004
     - ``BUF_SIZE``
     - RW
     - 21:0
     - 0x200000
     - shared buffer size in cells
   * - 0x008
     - ``SHARED_USED``
     - RO
     - 22:0
     - 0
     - cells in use, summed over the pipes
   * - 0x00C
     - ``SHARED_FREE``
     - RO
     - 21:0
     - 0x200000
     - free cells, as broadcast to the partitions
   * - 0x010
     - ``INIT_STATUS``
     - RO
     - 7:0
     - 0
     - ``init_done`` of each pipe
   * - 0x020 + 4K
     - ``PIPE_USED[K]``
     - RO
     - 22:0
     - 0
     - cells in use by pipe K
   * - 0x040 + 4(i-1)
     - ``CONG_THRESH[i]``, i = 1 to 7
     - RW
     - 15:0
     - 0x8000
     - signed credit threshold of congestion level i
   * - 0x100 + 4d
     - ``CREDIT_BALANCE[d]``, d = 0 to 63
     - RO
     - 15:0
     - 0
     - signed credit balance of destination d

Unused bits read as zero. Writes to unused bits are ignored.

Partition registers (word addresses inside the pipe's window)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - bits
     - reset
     - meaning
   * - 2v
     - ``COUNTER_LO[v]``, v = 0 to 511
     - RO
     - 31:0
     - 0
     - bits 31:0 of the counter word of VOQ v; latches the whole word
   * - 2v + 1
     - ``COUNTER_HI[v]``
     - RO
     - 31:0
     - 0
     - bits 63:32 of the latched counter word
   * - 0x400 + v
     - ``AGE[v]``
     - RO
     - 31:0
     - 0
     - head age in 31:16, tail age in 15:0
   * - 0x600 + c
     - ``ALPHA[c]``, c = 0 to 7
     - RW
     - 3:0
     - 1
     - threshold shift of traffic class c
   * - 0x608
     - ``STATUS``
     - RW1C
     - 0
     - 0
     - sticky counter underflow; write 1 to clear
   * - 0x609
     - ``PIPE_ID``
     - RO
     - 2:0
     - pin
     - the pipe number
   * - 0x610 + c
     - ``ECN_MIN[c]``, c = 0 to 7
     - RW
     - 19:0
     - 0xFFFFF
     - final revision: depth in cells where marking or early drop of class c starts
   * - 0x618 + c
     - ``ECN_MAX[c]``
     - RW
     - 19:0
     - 0xFFFFF
     - final revision: depth in cells from which every packet of class c is dropped
   * - 0x620 + c
     - ``ECN_SLOPE[c]``
     - RW
     - 4:0
     - 0
     - final revision: slope k in 3:0; bit 4 is ``ECN_MARK[c]``, 1 to mark in the ramp and 0 to drop there
   * - 0x628
     - ``LFSR``
     - RO
     - 15:0
     - seed
     - final revision: the LFSR state, as given below the table

In the base revision words 0x610 to 0x628 are unmapped, and an access to them ends
with ERROR. The marking and early-drop rule that uses them is given in the
specification (section ECN marking and early drop). ``LFSR`` read with a request
sampled at edge r returns the state between edges r and r+1, which is S(r+1) with
edges counted as in that section.

The counter word of a VOQ holds the cell depth in bits 18:0, the packet count in
37:19 and the byte count in 62:38. Bit 63 reads as zero.

``COUNTER_HI`` returns the upper half of the word that the last ``COUNTER_LO`` read
of that pipe latched, whichever VOQ it names. Software reads the low word first,
so the two halves always come from one snapshot. A ``COUNTER_LO`` read that ends
with ERROR leaves the latch as it was, and a core reset clears it to zero.

Register bus between the top and a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_valid`` is a one-cycle request, sampled at edge r. ``reg_write``, ``reg_addr`` and ``reg_wdata``
are valid with it and stay stable until the response. The partition answers every
request with exactly one ``reg_ack`` pulse, with ``reg_error`` and (for a read)
``reg_rdata`` valid in that cycle, and ``reg_rdata`` zero in every other cycle.
Register writes, ``COUNTER_HI`` reads and reads of the other registers outside the
counter and age windows are acked between edges r+1 and r+2, with the value held
between edges r and r+1. ``AGE`` reads are acked between r+2 and r+3. A ``COUNTER_LO`` read that issues after edge i is
acked between edges i+3 and i+4, and one that has not issued by edge r+255 is acked
with ``reg_error`` between edges r+256 and r+257. An ``ALPHA`` write, and in the final revision an ``ECN_MIN``, ``ECN_MAX`` or
``ECN_SLOPE`` write, applies to arrivals accepted at edge r or later. A ``STATUS`` underflow at the edge that
clears the bit leaves it set. The top sends no new request to a partition
before its ack. The partition acks a request that arrives while its walk runs with
``reg_error``.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - arrival and departure to the same VOQ, accepted at one edge
     - the arrival's compare sees the departure; the decrement is applied after the arrival's compare has taken the forwarded word
   * - arrival and departure to different VOQs of one bank, one edge
     - the arrival keeps the bank; the departure waits in the coalescing buffer; the decision is as if it had been applied at once
   * - back-to-back arrivals to one VOQ
     - each compare sees every earlier arrival's update
   * - departure to a VOQ with a pending entry
     - the cells, packet and bytes merge into that entry
   * - counter read of a VOQ with traffic in flight
     - the read returns the word after every operation that entered the scheduling stage before it; it issues only when its bank is idle and no pending entry uses that bank
   * - one VOQ that takes an arrival every cycle
     - its bank is released to departures, drains and counter reads
   * - arrivals to one bank in every cycle, in rotation over two or more of its VOQs
     - arrivals to one bank in every cycle hold it in each cycle whose next arrival has another VOQ, so a rotation over two or more VOQs of one bank holds it in every cycle: departures to it wait, ``dep_ready`` falls once the buffer is full, and a counter read of that bank ends with ERROR after 256 cycles
   * - configuration write during traffic
     - a partition register (``ALPHA``, and in the final revision ``ECN_MIN``, ``ECN_MAX``, ``ECN_SLOPE``) applies to arrivals accepted at the partition at edge r or later, where edge r samples its ``reg_valid``; ``CONG_THRESH`` reaches the credit tracker's copy one cycle after the register block performs it and moves the levels one cycle later; seen from the AHB pins, edge r is not fixed, because the access crosses clock domains
   * - counter word going below zero
     - each field saturates at zero, and ``STATUS`` bit 0 is set
   * - ``COUNTER_HI`` without a ``COUNTER_LO`` before it
     - returns the latch, zero after reset
   * - AHB access while the core domain is in reset, or in the first cycle after it
     - ERROR until the stretched core reset has been seen to end; a pipe access then gets ERROR until that pipe's ``init_done``
   * - AHB access in progress when the fabric domain is reset
     - no response is given to it; it may or may not take effect; the next access after the reset is performed exactly once, with its own data
   * - AHB access in progress when the core domain is reset
     - completes with ERROR; a write may or may not have taken effect; an access
       whose acknowledge reached the slave before the core reset flag completes with
       its own response
   * - AHB access cancelled by a fabric reset (the register block sees its request
       fall before it performs the access)
     - a top-register write is not performed; a pipe access reaches its partition
       only if its request had already been sent

Reset
-----

The core reset is synchronized in the core domain, and the fabric reset is released
synchronously by its source. A core reset clears the partitions,
the top's core logic and the whole configuration (``BUF_SIZE``,
``CONG_THRESH``, ``ALPHA``, ``STATUS``), and reruns the initialisation walk. A
fabric reset clears only the AHB slave and its half of the handshake, and admission
goes on.

Let edge 0 be the first ``core_clk`` edge that samples the top's ``core_rst_n``
high after a reset. The partitions and the top's core logic (credit tracker,
occupancy hub and register block) sample their reset inputs high from edge 4,
``init_done`` and ``arrK_ready`` rise after edge 134, and the first arrival can be
accepted at edge 135. ``depK_ready`` rises one edge later, after edge 135. When
``core_rst_n`` is sampled low at edge 0, those reset inputs are low after edge 3,
every ready is low from then on, and no transfer is accepted from edge 4. The
partitions and the top's core logic are cleared together at edge 4, so arrivals
accepted at edges -1 to 3 get no decision and leave no cells in ``SHARED_USED`` or
``PIPE_USED``, and those accepted at edge -2 or earlier get theirs. A pulse that
one ``core_clk`` edge samples low is a whole core reset.
