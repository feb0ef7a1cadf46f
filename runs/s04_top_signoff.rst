s04: whole sign-off of the top, base revision
=============================================

The routed top of run t11, on the partition of p11 and its routed views, went through a whole sign-off
run with ``--record``. Every check passed but the static IR drop, which is open under a pending row as
a fault of the command. The partition's own whole run on the same layout passed again with
``--record`` first, so the levels check passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.7674 % (at most 2.2), 40.4 mV at u_pipe7 (91.8, 46.257)
   PASS  drc          3 of 3 items passed, 2113 s
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN voq_top-base (not signed off): 28 passed; open: ir

The scan ports in the RTL (p11) cleared the macro, gate-simulation, power and equivalence failures of
s02, and the port buffers (t10) cleared the electrical one. The slack check passed on t11 after it had
failed on t10 (t11 record).

The IR drop
-----------

The command's drop check puts each partition's whole current, 60 mA on each rail, at one node on each
of its 14 M6 supply straps, all at the partition's x centre (91.8 um). The current file shows the 14
injections summing to the partition's 60.0 mA, and the two via stacks beside the centre on each strap
carrying it. The partition draws its current along the whole of every strap, through all 196 via
stacks. The drop it reads (5.77% VDD, 5.87% VSS) is therefore that of a different load, and the top's
own cells near the partitions' centres read 3.1% for the same reason.

The own check ``top-ir`` stands in. It replaces each partition by loads on its 196 via stacks a rail,
each with an equal share of the partition's 41.98 mW, takes the top's cells at the powers of this run,
and feeds the grid at the bumps of the configuration. Its M8 and M9 resistances come from the
extraction rules' values in the flow and are higher than the command's.

.. list-table::
   :header-rows: 1

   * - bump rows
     - own check, VDD
     - own check, VSS
     - sign-off
   * - rails offset by half a pitch in x and y
     - 1.997%
     - 2.196% (pipe 7)
     - 5.77% VDD, 5.87% VSS
   * - rails alternating along shared rows
     - 1.997%
     - 1.365%
     - 5.77% VDD, 5.32% VSS

The second row comes from a run of the IR check alone (``--only ir``) on the same layout, with the
sources written again. With the rails offset in y, no VSS bump stood within 34 um of the south edge, under the lower half of
pipe 7, and VSS passed by 0.004%. The bumps now alternate along shared rows, so both rails reach the
same rows at both ends. The own check fails on a case with one bump a rail (457%).

What this run leaves out, as its notes say: the shift mode was not searched for crossings, 40 of
14,159 equivalence compare points rest on 20,000 random cycles, ASAP7 has no LVS deck, and the DRC deck
ran on 324 of the top's 1,617 windows.
