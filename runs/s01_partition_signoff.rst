s01: whole sign-off of the partition, base revision
===================================================

The routed partition of run p10 (register files on the pin tracks, 0 router
markers) was given to the sign-off command as a whole run, with its synthesized
netlist, routed DEF and GDS.

The first run failed two checks. ``structure`` listed 28 unread inputs,
``reg_wdata[31:4]``: the register bus is 32 bits wide and no writable partition
register is wider than 4 bits, so they are now allowed with that reason. ``record``
had no row in ``runs/signoff.csv``. A second whole run with ``--record`` passed.

A third whole run fed the IR-drop check at the 196 via stacks of each rail where the
top's M7 straps cross the partition's M6 pins in the routed top (run t09), in place
of the whole M6 pins. The drop rose from 0.34% to 0.74%, inside the partition's
0.8%, and the run passed again.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS voq_partition-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +64.8 ps
   * - hold slack, worst mode and corner
     - +8.4 ps
   * - synthesized cells
     - 19,937
   * - utilisation
     - 48.1%
   * - power on the workload
     - 42.0 mW, 32.9 mW of it in the six register files
   * - static IR drop, fed at the top's via stacks
     - 0.74% (5.2 mV); 0.34% when fed over the whole M6 pins

What this run leaves out, as its notes say:

- Paths through the register files rest on their typical-only view, and their power
  on Liberty and the specification's 3 mW, so power and IR drop are estimates.
- The DRC deck ran on 36 of 128 windows. ASAP7 has no LVS deck, so LVS traced metal
  and vias to the cells' pins.
- The shift mode was not searched for crossings, and the equivalence checks
  compared scan-enabled logic only with ``scan_en`` low. The project's own scan-shift
  check covers the chains.
