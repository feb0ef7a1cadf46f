f01: ALPHA write lost in the mutant check's reading of the RTL
=============================================================

The first mutant run failed before any mutant was switched on. Read through
synthesis and written back, the partition failed seven of the eleven bench runs,
although the same RTL passed all of them in the simulator.

.. code-block:: text

   error run: with no mutant on, run test=threshold of voq_top_tb does not pass on the RTL as Yosys reads it
   MISMATCH 537.096 ns ... [R1 oversize at every level] pipe 0 decision dut {voq 59 admit 1 mark 0 reason 0 level 7}
                                                              model {voq 59 admit 0 mark 0 reason 1 level 7}

The cause was the ``ALPHA`` write, ``alpha[4*address[2:0] +: 4] <= write_data``.
Synthesis keeps its meaning, but writes it back as a select of ``write_data`` with a
negative start, which the simulator takes as wholly out of range. Every ``ALPHA``
write to classes 1 to 7 then stored zero, the threshold came out four times too
large, and oversize packets were admitted. A register of eight nibbles written the
same way reproduced it (7 of 8 nibbles wrong in the simulator, none in Icarus).

The write now goes through a mask. Mutant and no-mutant runs then agree with the
plain simulation.

.. list-table::
   :header-rows: 1

   * - reading of the RTL
     - runs failing before
     - after
   * - simulator on the RTL
     - 0 of 11
     - 0 of 11
   * - synthesis read, written back, simulated
     - 7 of 11
     - 0 of 11

The mutant check itself still missed its bar after the fix (25 of 30 caught); its
survivors are taken up in the bench.
