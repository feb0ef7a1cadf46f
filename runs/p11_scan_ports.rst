p11: scan ports in the partition's RTL
======================================

The partition's layout added ``scan_in[3:0]`` and ``scan_out[3:0]``, which its RTL lacked. The top's
sign-off takes that RTL as the partition's model, so the bench could not build on the top's netlists,
and the macro, equivalence, power and IR checks failed there (run s02).

Fix
---

- ``voq_partition`` declares the scan ports, with the outputs tied low. The floorplan places the scan
  pins where the stitch script used to, and the stitch script connects each chain to the existing
  ports and removes the ties it replaces.
- The equivalence script takes ``scan_out`` off the reference and off the netlist copy, and keeps
  ``scan_in`` on both, so the proof (scan enable low) also shows that the scan inputs reach no
  mission logic.
- ``gds-partition`` now writes the timing report of the routed partition at both corners.

The flow ran from synthesis to the routed views on 8 threads in about two minutes.

.. code-block:: text

   [INFO FLW-0140] scan chain 0 holds 1027 flops
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   flow  slow  setup wns     50.6 ps tns        0.0 ps   hold wns     22.5 ps
   flow  fast  setup wns    163.1 ps tns        0.0 ps   hold wns      8.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - p10
     - p11
   * - synthesized cells
     - 19,937
     - 19,959 (four ties on the scan outputs and their repair)
   * - setup, SS, routed (flow)
     - +58.4 ps
     - +50.6 ps
   * - hold, FF, routed (flow)
     - +8.6 ps
     - +8.1 ps
   * - router markers
     - 0
     - 0
   * - chains
     - 4 of 1,026 to 1,027 flops
     - the same
