f01: a repair budget for the scan outputs, tried on the final top and not kept
=============================================================================

The metal1 top's flat timing misses setup by 15.1 ps at ``scan_out[0]`` (record s18 to s22). The
first attempt gave the routed top's repair a budget of its own for the core-clock scan outputs: 540 ps
in place of 500 ps, read after the extraction and dropped again before the constraints are written.
The trial ran on a copy of the release build, so that only the final top's repair stage and the stages
after it ran again, and was judged by the flat timing check on the new final layout. Nothing of it is
committed beyond this record.

The repair started from the routed top's -20.5 ps under the new budget (+19.5 ps under the real one)
and resized ten cells, three of the path's four top buffers to BUFx12f among them, which took the
path 14.7 ps shorter:

.. code-block:: text

   Iter | Removed | Resized | Inserted |  WNS    |  TNS   | Worst
      0 |       0 |       0 |        0 | -20.531 | -129.7 | scan_out[0]
  final |       0 |      10 |        0 |  16.927 |    0.0 | scan_out[0]

   flat, slow, func:  scan_out[0] (output)  984.13  984.58  -0.45 (VIOLATED)
                      clock reconvergence pessimism 8.18, reference u_pipe1/u_schedule.u_coalesce.entry[14].pending[22]

The flat check still failed by 0.45 ps, because the budget's reference register moved again, now to
pipe 1, and the pessimism credit stayed at 8.2 ps. The flow's worst setup of the final top fell from
45.1 to 29.2 ps, at ``u_occupancy_hub.removed[9]``, below the top's +30 ps target. The repair had sized
three cells down and routed 99 nets again.

Of the path's 534 ps from the clock edge to the port, 424 ps lie inside pipe 6: the register's
clock-to-output (78 ps), five hold buffers (158 ps), four inverters, the first two driving seven loads
each (140 ps), and the output buffer (48 ps). The top's part is 110 ps after the trial, so the top alone
cannot give the path a margin that outlasts the reference's moves. In the final partition's netlist the
hold buffers and the first two inverters carry the register's functional loads (AO222, AO332, OA222 and
OA332 gates), and the partition's ``scan_out[0]`` taps the second inverter's net through two more. The
next attempt belongs in the partition: the chain's output taken from the register ahead of those
buffers and inverters. That changes the final
partition, and with it every layout of the final and the metal revision.

.. list-table::
   :header-rows: 1

   * - figure
     - release final (s21 layouts)
     - trial
   * - ``scan_out[0]`` arrival, flat, SS
     - 999.30 ps
     - 984.58 ps
   * - ``scan_out[0]`` slack, flat, SS
     - +1.2 ps
     - -0.45 ps
   * - worst setup of the top, flow, SS
     - +45.1 ps
     - +29.2 ps

Not run: sign-off on the trial layout, and the trial on the base top.
