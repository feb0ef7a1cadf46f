t11: ECO setup margin against sign-off's extraction
===================================================

The t10 top met setup by 5.9 ps in the flow's own extraction, but the sign-off command's slack check
read it 17.6 ps short, on three departure words from the skid buffers in the north band to pipe 7:

.. code-block:: text

   fail setup/func/SS: -0.017586 ns (at least 0), g_pipe[7].u_departure_buffer.read_slot$_DFF_P_/QN
        to u_pipe7/dep_data[25]; 3 of 9989 endpoints miss, by 0.02731 ns in all

Cause
-----

These nets run about 680 um from the north band to the bottom partition. Repair after global routing
lays slew buffers on them every 20 to 40 um (25 BUFx12f on the worst path, about 1 ps/um), and the ECO
could only resize, since it ran without buffer removal and with a 10 ps margin. The two extractions
differ by about 23 ps on such a path, mostly in the launch clock at the north band.

Fix
---

- The ECO repairs setup to a 40 ps margin and may take out buffers, so it can rebuild those chains.
  On the t10 database alone this took the flow's figure from +5.9 ps to +25.1 ps (178 buffers, 1,418
  nets routed again, 0 router markers).
- The port-buffer hook runs before the ECO's setup repair and again after it.
- The flow's hold margin on the north inputs now covers the credit inputs as well (see f02).

Two other attempts were measured on scratch copies and dropped: a 70 ps margin (+20.5 ps, it resized
21 cells and stopped) and no repair after global routing at all (-192.9 ps at global route, -1.1 ps
after the ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - t10
     - t11
   * - global route, setup SS (flow)
     - -94.1 ps
     - -63.0 ps
   * - routed, before the ECO (flow, extracted)
     - -3.7 ps
     - +25.7 ps
   * - after the ECO, setup SS (flow)
     - +5.9 ps
     - +41.6 ps
   * - after the ECO, hold FF (flow)
     - +10.1 ps
     - +10.2 ps
   * - sign-off slack check, setup
     - -17.6 ps
     - +18.5 ps
   * - sign-off slack check, hold
     - +9.8 ps
     - +10.0 ps
   * - router markers
     - 0
     - 0

The ECO of t11 found the routed top already 25.7 ps inside its margin's reach on most paths, added
28 hold buffers and changed 48 cells. The routed figure before the ECO moved by about 30 ps between
t10 and t11 for the one-line change in the flow's hold constraints, which shows how far the repair
after global routing spreads from run to run.
