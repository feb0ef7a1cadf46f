f05: hold buffers on the ready outputs of the final top, read and not changed
=============================================================================

The layouts of the final and of the metal revision were built again from 6221833's scripts on an empty
build folder (with the clock-tree dependency of the next commit), and the flat timing check gave the
release's figures: metal1 -15.1 ps at ``scan_out[0]``, the final +1.2 ps there and +8.9 ps at
``arr1_ready``. The second attempt (record f02) had mended the scan outputs and lost ``arr7_ready``, so
this run read the ready outputs' paths in the final top's own routed timing, with the partition's routed
views and the extraction with via resistance.

.. code-block:: text

   flat, slow, func:  arr1_ready  1039.51  1030.62   8.89 (MET)
   u_pipe1/arr_ready (voq_partition)   888.03
   output801/Y (BUFx2)                 921.35
   hold54112/Y (BUFx4)                 953.47
   hold53368/Y (BUFx2)                 975.59
   hold54501/Y (BUFx2)                 996.48
   hold54502/Y (BUFx2)                1029.49
   arr1_ready (out)                   1030.83

   top, routed views, fast, hold:  arr1_ready  required 309.79  arrival 406.22  slack 96.43 (MET)

Four hold buffers stand between the port buffer and the port. They cost 108 ps at SS and give 48 ps at
FF, yet the routed top meets the port's hold by 96.4 ps with them, so about 48 ps would remain without
them. They were not in the tree stage's database and are in the global route stage's, whose repair
found 567 hold ends and added 1678 buffers, with the clock arrivals that global routing estimates. Every
ready output has such a margin in the routed reading: hold slack 82 to 107 ps on ``arr0_ready`` to
``arr7_ready`` and 76 to 83 ps on the departure ready outputs that were read.

``scan_out[0]`` has no hold buffer of the top on its path (four repeaters after the partition's pin);
its hold delay lies inside pipe 6 (record f01).

The third attempt is therefore both changes together: the partition's own buffer on each chain's output
(record f02), and a step of the top's repair on the routed database that takes out hold buffers on
core-clock output nets where the extracted hold slack keeps a margin without them. Neither was built in
this run, and no layout was changed.
