f06: chain output buffers and output hold buffers taken out, kept
=================================================================

The third attempt at the flat-timing miss of record s18 to s22 put both changes of record f05 into the
scripts. The partition's scan stitch gives each chain's last flop a buffer of its own (``BUFx2``) that
drives the chain's port, as in record f02, and marks it so that repair keeps it. In this build the buffer
and its output net were named after the flop, which the release run then showed to be wrong (record s23
to s28), and they are now ``scan_out_buffer_K`` and the port's own net. The layouts and figures did not
change with the names. The first round of the
top's repair on the routed database now starts by taking hold buffers off output nets, from the port
back, as long as the port's extracted hold slack, less each buffer's delay at FF, stays at 40 ps or
more. A second round also runs when hold misses after the first round's wires are extracted.

The development build started from an empty build folder with commit ``78e8bcd``'s other scripts: the
final partition, its routed views, the final top and the metal stage, then the base partition and top
in a second folder. The partitions gave record f02's figures again, since their scripts are f02's.

.. code-block:: text

   final top, eco.log
   worst slack max 33.05
   worst slack min 6.72
   [INFO FLW-0233] arr1_ready: 2 hold buffers out, hold slack about 65.9 ps
   [INFO FLW-0233] arr7_ready: 4 hold buffers out, hold slack about 68.1 ps
   [INFO FLW-0233] dec2_data[10]: 7 hold buffers out, hold slack about 41.3 ps
   [INFO RSZ-0026] Removed 657 buffers.
   [INFO RSZ-0032] Inserted 131 hold buffers.
   [INFO FLW-0230] 156 cells new or changed by the repair
   [INFO FLW-0231] 372 nets routed again
   [INFO FLW-0232] worst setup and hold slack after the first round 39.0 and 10.2 ps

On the final top, 657 hold buffers came off 138 outputs (the ready outputs, the decision words and their
valid bits). The base top lost 534 on 145 outputs. The hold repair that follows added 131 buffers on
the final and 81 on the base, at register inputs that met hold by less than its padding, and none on an
output. The flat reading of the outputs now leaves the internal paths as the worst:

.. code-block:: text

   final, flat, slow, func:  setup WNS 39.8 ps   u_occupancy_hub.added[7]
   final, flat, fast, func:  hold WNS 8.4 ps
   output ports, flat, slow:  dep0_ready 76.52   arr2_ready 77.79   arr7_ready 88.90   scan_out[1] 89.06
                              scan_out[0] 117.34  arr1_ready 198.11

.. list-table::
   :header-rows: 1

   * - figure
     - release run (s18 to s22 layouts)
     - this build
   * - base partition setup and hold, flow
     - +78.8 and +8.8 ps (sign-off, s18)
     - +52.4 and +6.3 ps
   * - base top setup and hold, flow
     - +49.2 and +8.9 ps (sign-off, s19)
     - +40.8 and +10.0 ps
   * - final partition setup and hold, flow
     - +64.6 and +9.7 ps
     - +60.5 and +7.9 ps
   * - final top setup and hold, flow
     - +45.1 and +10.1 ps
     - +39.0 and +10.2 ps
   * - flat setup at SS, base
     - +14.9 ps
     - +31.7 ps
   * - flat setup at SS, final
     - +1.2 ps (``scan_out[0]``)
     - +39.8 ps (``u_occupancy_hub.added[7]``)
   * - flat setup at SS, metal1
     - -15.1 ps (``scan_out[0]``)
     - +38.4 ps
   * - flat hold at FF, base, final, metal1
     - +8.7, +9.7, +9.7 ps
     - +6.6, +8.4, +8.4 ps
   * - final partition utilization with spares
     - 51.99%
     - 51.9% (own floorplan check)

The base figures of the release run are sign-off's, because its build folder, and with it the flow's
reports of the base, was not kept. The base partition reads +52.4 ps in the flow against +78.8 ps in
sign-off on the release's layout, since the new chain buffers led to another placement, and stays above
the +40 ps target. The changes are kept. Only the functional mode of the flat check
ran on these layouts. The shift mode, sign-off and the other own checks ran in the release run that
followed (record s23 to s28).
