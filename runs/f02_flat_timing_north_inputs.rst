f02: flat timing across the hierarchy, north inputs
===================================================

Flat timing reads both levels' routed netlists and SPEF (the partition's once for each copy) at SS
and FF in both modes. On the t09 layout it missed hold at FF by 9.6 ps on the departure inputs into
the skid buffers; on the t10 layout, after those got a flow margin, it missed by 11.2 ps on the
credit inputs into the tracker's grant registers:

.. code-block:: text

   crd_count[2] (in) -> u_credit_tracker.grant_count[2]$_DFF_P_/D
     clock network delay at the input's reference   224.22
     clock network delay at the register             293.63
                                                    -11.20   slack (VIOLATED)

The port budgets count from the mean clock arrival of the registers. The top's own sign-off takes the
mean over the top's registers, while the flat run takes it over every register, the partitions'
included, which the tree reaches about 70 ps earlier than the north band. The north-band registers
then capture late of the input's reference.

We keep the flat reading and fix the design. The flow's own constraints ask 25 ps more hold than the
budget on every north input (departures and credits), so layout adds the delay ahead of those
registers. Sign-off's constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - flat timing
     - t09
     - t10
     - t11
   * - setup, SS
     - +20.5 ps
     - +5.6 ps
     - +29.0 ps
   * - hold, FF
     - -9.6 ps
     - -11.2 ps
     - +6.5 ps
   * - hold, SS
     - 
     - -0.2 ps
     - +30.1 ps

On t11 all four runs (SS and FF, functional and shift) pass.
