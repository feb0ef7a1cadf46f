p05: the flow stops on faults of constraints, macros and supplies
=================================================================

Each fault was put into a copy of the inputs, and the flow was run into a folder of its own.

.. list-table::
   :header-rows: 1

   * - fault
     - stage that stopped
     - message
   * - ``set_false_path -to [get_pins no_such_register/D]`` added
     - 1_synth
     - ``[ERROR FLW-0131] constraints name objects that the design lacks``
   * - output delays of ``dec_*`` left out
     - 3_3_place_gp
     - ``[ERROR FLW-0132] check_setup found gaps in the constraints``
   * - channels of 40 um, which push a bank out of the core
     - 2_2_floorplan_macro
     - the macro placer refuses ``counter_bank[1]`` at x = 146.2 um, outside the core
   * - grid without the macro straps
     - 2_4_floorplan_pdn
     - the grid check finds VDD not connected

The router reports a name that matches nothing only as a warning, so the check reads the constraints
again and stops on it. ``check_setup`` listed the 17 unconstrained ``dec_*`` ports
before the stop. With the macro grid gone, the supply check found six macro pins cut off from VDD.

A macro that overlaps another or stands off the south edge is stopped by ``check_macros.tcl`` after
macro placement and again after detailed placement; that case was not run, because the macro placer
itself refuses positions outside the core.
