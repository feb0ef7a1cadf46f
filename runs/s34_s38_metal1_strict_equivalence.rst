s34 to s38: the metal revision's strict equivalence gives no answer
===================================================================

``make signoff`` ran on a clean clone of commit ``a37194b`` under the project's parent folder, with an
empty build folder and an empty HOME, from 21:31 to 00:29 (178 minutes, beside diagnostic runs on the
same cores). The design is that of ``aae93e8`` (records s29 to s33), since the commits between them
change only records and documents. Every sign-off run passed, and every figure that s29 to s33 recorded
came out again to the digit that ``runs/signoff.csv`` prints. Every own check of the base and the final
passed. The metal revision's ``equivalence-top`` failed, and the run ended with exit 2.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS voq_top-metal1: 30 passed; not applicable: antenna, rebuilt, faults, record

   base    PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top
   final   PASS the same and compare-def
   metal1  PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir,
                equivalence-routed-top, compare-def, check-metal-only
   metal1  FAIL equivalence-top  77 s

The failing check
-----------------

``equivalence-top`` proves the synthesized top against its RTL, with the partitions as boxes compared at
their pins, in two runs. The run with free registers proved every point. The strict run, which pairs each
register one to one and proves its next state, gave no answer:

.. code-block:: text

   PASS  replace equivalence of voq_top: exit 0, 3008 of 3008 compare points proven (192 outputs, 2816 pins of boxes), 3735 registers in the RTL and 3735 in the netlist
   FAIL  strict equivalence of voq_top: exit 2, INCONCLUSIVE; no compare point counts as proven, 0 undecided
         registers do not pair one to one: a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate

The prover left three registers of the RTL without a partner (pipe 1's departure buffer:
``entry0[17]``, ``read_slot`` and ``full``) and three of the netlist (both stages of the core reset
synchronizer and ``core_rst_top_n``). The netlist holds a register of each of these names, one to one
with the RTL (3,735 on each side). Behind the unpaired reset registers, 115 points were not compared in
full, and the prover listed 5,969 points that differ under the pairing it had found.

The flow repeats exactly here. Two builds of the final partition's timing views and of the metal
revision's synthesized top, from two clean clones, are byte for byte the same, and the prover gives the
same answer when it is run again on the same inputs. The strict run passed on the same design in s33
(``aae93e8``, on an earlier machine). What differed there was not found.

What changes the answer
-----------------------

The final's strict run passes (3,008 of 3,008 points) on a netlist that differs from the metal
revision's only in the register block. Two copies of the final's RTL, each with one half of the metal
change, were synthesized and checked in the same way. Neither passed:

.. list-table::
   :header-rows: 1

   * - RTL
     - strict run
   * - final with the new ``ID`` value alone
     - INCONCLUSIVE, ``change[0]`` of destination 41 in the credit tracker "differs, with registers
       that no name pairs", 2,772 points undecided
   * - final with the new error term alone
     - INCONCLUSIVE, ``ahb_hrdata[0]`` differs in the same way, 10,028 points undecided

So the prover's pairing turns on small changes far from the registers that it leaves unpaired.

Attempts
--------

Each was run on the metal revision's synthesized top from s38's build. None gave an answer.

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - strict run
   * - the same polarity for every register
     - synthesis keeps each register's polarity, and its register table shows every one inverted at
       the flop's QN
     - INCONCLUSIVE, the same six registers without a partner
   * - no synthesis stages as hints
     - the stages may guide the pairing wrongly
     - the same
   * - a full search of every point
     - the default search may stop at the first pairing
     - the same
   * - 1, 2 and 15 threads in place of 8
     - the parts of the search run side by side, and which part finds a difference first changes
       from run to run
     - INCONCLUSIVE; ``change[0]`` of destination 40 (1 and 2 threads) or the register block's
       ``init_status[0]`` (15 threads) differs with registers that no name pairs
   * - synthesis without the rewrites that are hardest to prove
     - fewer rewrites to follow
     - the same netlist size (26,760 cells), the same six registers

A one-step check with Yosys's SAT solver, made outside the project's checks, paired every register of
the netlist with the RTL register of its name, at the same polarity, and took their values as free
inputs. It proved the next states that the prover named as differing (the AHB slave's ``state[2]``,
``change[0]`` of destination 40 and ``init_status[0]``) equal to the RTL's. The same question for all
6,743 next states and outputs at once did not end in 25 minutes (Yosys) or 30 minutes (ABC), so that
check covers three points and does not stand in for the strict run.

What stands
-----------

- The synthesized metal top equals its RTL at every output and partition pin, with registers free
  (3,008 of 3,008 points).
- The routed metal top equals the synthesized one register by register (10,472 of 10,472 points), and
  its RTL at every output and partition pin with registers free (3,002 of 3,002).
- What is not shown is the synthesized metal top against its RTL register by register. The miss stands
  in ``signoff/pending`` as ``metal1-equivalence-top``, and ``make signoff`` ends with exit 2 until the
  check passes.
