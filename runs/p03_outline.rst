p03: outline from the measured area, channels and reset pin
===========================================================

We sized the core from the first synthesis for the final revision at 52% (derived in the layout
flow's note): 130.41 x 65.34 um in place of 150 x 75 um. The channels grew to 16.2 um, which leaves
row pieces of 14 um after snapping, and the rows between the age pair and the banks became as wide
as a channel. The reset pin moved to the north-west corner beside ``dep_ready``, and ``arr_ready``
to the north end of the west edge.

.. code-block:: text

   setup wns 23.3 ps, tns 0.0 ps
   hold wns -6.4 ps, tns -7.3 ps
   23.3     457.7    4       core_rst_n                                                   dep_ready
   62.2     990.7    24      occ_free[13]                                                 u_arrival.limit_p3[19]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - p02
     - p03
   * - core
     - 150 x 75 um
     - 130.41 x 65.34 um
   * - setup WNS at SS
     - -6.2 ps
     - 23.3 ps
   * - ``core_rst_n`` to ``dep_ready``
     - 487.2 ps
     - 457.7 ps
   * - row pieces
     - 278
     - 758
   * - utilization at placement
     - 36%
     - 47%

The hold figure is from ideal clocks before any hold repair, and means little yet.
