r03: reset repairs in the top
=============================

Three faults in the top's reset handling were found by reading the RTL against the interface note,
in base, final and metal1 alike.

- The occupancy hub took the top's reset register, one edge ahead of the partitions' registers. With
  a core reset that one edge samples low, the hub was in reset at edge 3 only and the partitions at
  edge 4, so the ``occ_add`` report of an arrival accepted at edge -1, on the partition pins between
  edges 3 and 4, was summed after the hub had left reset. The arrival got no decision, and its cells
  stayed in ``SHARED_USED`` and ``PIPE_USED`` until the next reset.
- The AHB slave reset its held request fields with its request. After a fabric reset the register
  block could still see the request high for two core edges and capture fields in change, a mixture
  of old and cleared bits under the crossing's 1.0 ns bound, since no skew between bits is bounded.
- The register block reset its response (the error flag to 1, the data to 0) at the edge that dropped
  its acknowledge, while the slave's synchronized acknowledge stayed high for two more fabric edges.
  A read whose acknowledge had reached the slave ended with ERROR.

Change
------

- ``voq_top``: the top's reset register drives a second register beside each partition (as before),
  beside each skid buffer (as before), and one for the credit tracker, the hub and the register block
  (``block_rst_n``, middle region). Every core-domain block is in reset at the same edges, from edge 4.
- ``voq_ahb_slave``: the address phase goes into registers of its own, and the held fields are loaded
  only at the edge that raises the request, the write data from HWDATA, which the master holds through
  the wait states. They have no reset.
- ``voq_register_block``: the response is written only in the states before the acknowledge rises, and
  has no reset.
- The top model clears the top's core logic with the partitions. The metal change's patch loses its
  reset terms (21 spares, ``data1`` by NOR2 and ``response_error`` by NAND2). The crossing reasons in
  the three top sign-off configurations say why the held fields are stable under either reset.

Testbench
---------

``+test=core_reset`` has two new phases. In the first, pipe 5 accepts an arrival of 200 cells at the
edge before a core reset pulse that one edge samples low, and 200 cycles later ``SHARED_USED``,
``PIPE_USED[5]`` and ``SHARED_FREE`` must read 0, 0 and 0x200000. In the second, a one-edge core reset
is swept over 48 reads of ``ID`` (16 delays, 3 phases). A read may end with ERROR only when the register
block was cleared (edge 4) more than two fabric cycles before the slave's decision, so that the slave can
have seen the reset flag; an OKAY must carry ``ID``, and at least one read must complete after the
reset reached the register block.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the change
     - RTL after the change
   * - ``+test=core_reset``, base
     - BENCH FAIL, 23 mismatches
     - BENCH PASS, 0 mismatches, 10 reads completed OKAY after the clear
   * - first phase
     - ``SHARED_USED`` 200, ``PIPE_USED[5]`` 200, ``SHARED_FREE`` 0x1FFF38
     - 0, 0, 0x200000
   * - second phase
     - 19 reads ended with ERROR too early, no read completed after the clear
     - 0
   * - every other bench run, base, final, metal1
     - BENCH PASS
     - BENCH PASS

Ten of the 19 early errors came less than two fabric cycles after the old clear edge (edge 3), which is
the fault itself; the other nine lie within the one edge by which the register block's clear now comes
later, which the bench reckons from.

The second fault needs wire delays to show, so no zero-delay bench run can catch it. Its repair is shown
by the structure (the fields change only at the raising edge, and nothing resets them) and the crossing
reason. The same holds for a mutant drawn in the new logic, which survives in the base and final top's
mutant checks: ``state == DATA`` held at 1 in the slave's load enable, which reloads the held fields from
unchanged registers while the request is low, where the register block never samples them without wire
delays. Both tops still pass the mutant bars (sign-off function checks on this RTL, 2 of 2 items each).

Equivalence
-----------

A first form of the change gave the credit tracker a reset register of its own in the north band
(``tracker_rst_n``) beside one for the hub and the register block (``hub_rst_n``). The synthesized
top then failed the strict run of the own check ``equivalence-top`` (register by register against the
RTL): INCONCLUSIVE, exit 2, "unmatched-registers ... data differs, with registers that no name
pairs", 55 points undecided, while the run with free registers proved all 3,008 points. Each half of
the change alone passed both runs (reset registers with the old slave and register block, and the new
slave and register block with the old reset registers), and so did the change with either one register
for all three blocks or two registers that are not copies of the partitions'. The two equal registers
with large fan-outs, beside registers without reset, left the prover without a pairing. The change
now uses one register, ``block_rst_n``, and both runs pass (3,008 of 3,008 points, 3,735 registers on
each side). The layout figures below are from the first form.

Layout
------

A development build of the final's top and the metal change on it, from this RTL, with the final's
partition of release 1.2 (unchanged):

.. code-block:: text

   final top, global route   func slow setup +25.3 ps, hold +10.0 ps fast; 442 tracks over the
                             adjusted capacity on 432 gcell edges, all with free tracks
   final top, after the ECO  func slow setup +44.5 ps, fast hold +9.5 ps
   metal1                    21 spares used, 44 nets touched, 0 router violations;
                             setup +44.4 ps, hold +9.5 ps

The whole build and sign-off of every level from a clean checkout follow in record s29 to s33.
