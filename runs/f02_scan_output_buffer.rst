f02: a buffer of its own for each partition chain's output, tried on the final and not kept
===========================================================================================

The second attempt at the flat-timing miss of record s18 to s22 went where record f01 placed most of
the path's delay, inside the partition. The partition's scan stitch gave each chain's last flop a
BUFx2 beside it to drive the chain's port, in place of the port joining the flop's output net, and
every later stage held the four buffers from repair. Without that, the placer's buffer removal took
them out at once (``RSZ-0026 Removed 4 buffers``) and repair put the ports behind the hold buffers
again. The change in the scripts was:

.. code-block:: text

   flow/partition/scan_stitch.tcl   chain_output creates <flop>_scan_out (SCAN_OUTPUT_BUFFER) at the flop,
                                    joins its input to the flop's QN net and its output to the port
   flow/partition/place.mk          SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_L
   flow/common/parasitics.tcl       set_dont_touch [get_cells -quiet *_scan_out] at every stage's load

The trial rebuilt the final partition, its views, the final top and its repair stage on a copy of the
release build, and ran the flat timing check on the result. Three of the four buffers stayed on their
flop's output net; repair put the fourth behind two inverters.

.. code-block:: text

   flat, slow, func:  setup WNS -3.8 ps
   arr7_ready (output)                  1029.28 1033.09   -3.81 (VIOLATED)
   scan_out[1] (output)                  974.28  885.91   88.37 (MET)
   scan_out[0] (output)                  974.28  857.65  116.62 (MET)

The scan outputs gained 115 ps or more, but the new partition layout moved the top's other paths, and
the arrival ready output of pipe 7 missed by 3.8 ps in the flat reading. Its path runs from the top's
reset register for pipe 7 through the partition to the port, with six hold buffers of the top's repair
on the way (about 140 ps), so it meets the same difference between the flat reading of an output's
budget and the layout's. The release's final had ``arr1_ready`` at +8.9 ps there.

.. list-table::
   :header-rows: 1

   * - figure, flow or own check
     - release final (s20, s21 layouts)
     - trial
   * - partition setup and hold, flow
     - +64.6 and +9.7 ps
     - +60.5 and +7.9 ps
   * - top setup and hold, flow
     - +45.1 and +10.1 ps
     - +39.5 and +10.2 ps
   * - flat setup, worst output
     - +1.2 ps (``scan_out[0]``)
     - -3.8 ps (``arr7_ready``)
   * - flat hold, FF
     - +9.7 ps
     - +8.4 ps

The change is not kept: it mends the scan outputs but leaves the final's flat check failing. A third
attempt has to give the top's repair the flat reading of every core-clock output's budget, with this
change or without it. Not run: sign-off and the own checks other than flat timing on the trial, the
base, and the metal stage on the trial's final.
