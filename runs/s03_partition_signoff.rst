s03: whole sign-off of the partition with scan ports in its RTL
===============================================================

The routed partition of run p11 went through a whole sign-off run, fed at the top's via stacks as in
s01. It passed every check in about ten minutes on the machine's 15 cores.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - s01
     - s03
   * - setup slack, worst mode and corner
     - +64.8 ps
     - +53.4 ps
   * - hold slack, worst mode and corner (FF)
     - +8.4 ps
     - +6.6 ps
   * - synthesized cells
     - 19,937
     - 19,959
   * - utilization (cells with taps, and macros)
     - 48.1%
     - 48.2%
   * - power on the workload
     - 42.0 mW
     - 42.0 mW
   * - static IR drop, fed at the top's via stacks
     - 0.74%
     - 0.74%
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants killed, all and control
     - 90%, 100%
     - 90%, 100%

The same notes as in s01 hold: the register files' paths and power rest on their typical-only view
and the specification's 3 mW, so power and IR drop are estimates, and ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins. A second whole run on the same layout, with ``--record``,
passed again and wrote these figures into ``runs/signoff.csv``.
