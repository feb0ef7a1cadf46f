s02: whole sign-off of the top, base revision
=============================================

The routed top of run t09 (after its repair stage) was given to the sign-off
command as a whole run, with the partition's routed views and GDS. The partition's
own run (s01) had passed on the same GDS and RTL, so the levels check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2495 s
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   FAIL  macros       fail model/voq_partition: 8 differences from the LEF: the model lacks scan_in[0], ...
   ERROR gatesim      the bench does not build: %Error-PINNOTFOUND: ... Pin not found: 'scan_in'
   FAIL  equiv        fail macros: 32 of 2816 macro inputs differ from the synthesised netlist: u_pipe7/scan_in[0], ...
   FAIL  electrical   fail port_buffers: 96 ports meet logic with no buffer or pad between: arr0_data[20], ...
   FAIL  crossings    fail unlisted/func: 122 crossings with no [[crossing]] entry
   SIGNOFF FAIL voq_top-base (not signed off): 22 passed; failed: gatesim, equiv, crossings, macros, power, ir, electrical

Three causes lie behind the seven failed checks.

- The partition's scan ports are added by its layout flow, so its RTL, which the
  top's checks take as its model, has none. The top's netlists connect them, so
  gate simulation and the power run cannot build, there is no IR-drop figure, the
  macro check finds eight pins missing from the model, and equivalence sees the 32
  stitched inputs as changed. The RTL of both levels must carry the scan ports, and
  the stitching must connect to them. That is an RTL change at both levels and a new
  layout, left for the next pass.
- 96 top ports reach a partition pin or logic with no buffer of their own. The
  port buffering of the top's flow has to be checked after repair.
- The crossings were not yet listed. The configuration now lists the reset
  synchronizers, the handshake levels and the held words, and the crossings check
  passes alone on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +20.9 ps
   * - hold slack, worst mode and corner
     - +10.1 ps
   * - synthesized cells of the top
     - 25,975
   * - die
     - 204.12 x 766.26 um
   * - DRC
     - passes on the windows drawn

The remaining misses stand in ``signoff/pending``.
