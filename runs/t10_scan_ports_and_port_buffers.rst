t10: top with scan ports in the RTL, and a buffer at every input
================================================================

The top was laid out again on the p11 partition (scan ports in its RTL) to clear two misses of its
whole sign-off (run s02): the partition's model lacked its scan pins, and 96 top ports reached a
partition pin or logic with no buffer of their own.

Cause
-----

The port buffers were lost in two places. Timing-driven placement resizes some of the port buffers
and renames them (``rebuffer*``), and the hook that clears the repeaters of the partition nets ahead
of repair picked them out by name, so it took them for repeaters:

.. code-block:: text

   - arr0_data[15] ( PIN arr0_data[15] ) ( rebuffer21373 A ) + USE SIGNAL ;    3_3_place_gp
   arr0_data[15] INPUT {voq_partition/arr_data[15]}                             3_place

Setup repair took out more, and timing-driven placement left some departure inputs driving two or
three gates.

Fix
---

- The repeater hook keeps every buffer whose net reaches a port.
- A new hook gives each input that drives anything but one buffer a buffer beside its pin, after
  placement repair (28 inputs) and again in the ECO, ahead of its repair (0 inputs).
- The flow's own constraints ask 25 ps more hold on the departure inputs (see flat timing, f02).

A first attempt also ran setup repair without buffer removal. That kept the slew chains that resize
lays on the departure nets from the north band to pipe 7, 37 BUFx12f over 700 um, and the top missed
setup badly; buffer removal is allowed again.

.. code-block:: text

   g_pipe[7].u_departure_buffer.read_slot$_DFF_P_/CLK   469.6 (launch clock, north band)
     ... 37 x load_slew*/Y (BUFx12f_ASAP7_75t_SL)
   u_pipe7/dep_data[31] (voq_partition)                1389.8 data arrival
   u_pipe7/core_clk                                     221.2 (capture clock at the partition pin)
                                                         -59.5 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure (flow, SS setup and FF hold)
     - t09
     - t10, no buffer removal
     - t10
   * - placement, setup
     - -26.3 ps (t06)
     - -41.1 ps
     - -8.6 ps
   * - global route, setup
     - -57.8 ps (t08)
     - -161.5 ps
     - -94.1 ps
   * - routed, before the ECO
     - -8.7 ps
     - -115.1 ps
     - -3.7 ps
   * - after the ECO, setup
     - +19.3 ps
     - -59.5 ps
     - +5.9 ps
   * - after the ECO, hold
     - +10.4 ps
     - +10.3 ps
     - +10.1 ps
   * - router markers
     - 0
     - 0
     - 0
   * - inputs without a buffer of their own
     - 96
     - 
     - the unread ``ahb_htrans[0]``

The ECO resized 10 cells and added 29 hold buffers, and 83 nets were routed again. The worst paths
are still the departure words from the skid buffers in the north band to pipe 7, which are launched
about 250 ps after the partition's clock pin; the margin of 5.9 ps is thin, and the sign-off
command's own extraction decides.
