r02: AHB-Lite reset after the freeze
====================================

A reading of the frozen base against the AHB-Lite rules found that the slave held ``ahb_hreadyout`` low
through a fabric reset and for two edges after it (design review, finding R13). AHB-Lite asks every slave
to drive HREADYOUT high in reset, with HRESETn asserted at any time and released synchronously to HCLK. The
slave took ``fabric_rst_n`` through a two-flop synchronizer, so its registers left reset two edges after
the pin and the ready output had to be held low to keep a first transfer from going unseen.

This finding is the reason for the change to the frozen RTL.

Change
------

- ``voq_top``: the fabric reset synchronizer is gone, and the slave's registers take ``fabric_rst_n``
  directly. ``voq_ahb_slave``: ``ahb_hreadyout`` resets high. The handshake's recovery after a fabric
  reset (request held low four cycles and until the acknowledge is seen low) is unchanged.
- Constraints: ``fabric_rst_n`` is timed as an input on ``fabric_clk`` with the AHB-Lite budget (1.0 ns),
  in both modes, in place of the maximum delay and the hold exception of an asynchronous pin. The sign-off
  configuration drops the reset crossing of that pin and gives it a port budget.
- The testbench's ``+test=fabric_reset`` now drives the reset as AHB-Lite does (asserted between edges,
  released just after an edge), checks HREADYOUT high and HRESP OKAY after every edge that samples the
  reset low, presents a write during the reset and shows that it had no effect, and performs a read or a
  write in the first cycle after each of eight resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL at the freeze
     - RTL after the change
   * - ``+test=fabric_reset``
     - BENCH FAIL, 100 mismatches (83 with HREADYOUT low after an edge in reset, 17 first-cycle accesses
       not taken)
     - BENCH PASS, 0 mismatches
   * - ``+test=registers``, ``+test=core_reset``
     - BENCH PASS
     - BENCH PASS
   * - whole bench list (sign-off bench check)
     - 15 of 16 items (the old bench, before its change)
     - 16 of 16 items passed

Four altered copies of the new slave each fail ``+test=fabric_reset``: the synchronizer kept with
HREADYOUT high (91 mismatches), HRESP high in reset (86), the first address phase after reset ignored
(36), and a transfer taken during reset (51).

Not checked by the bench: a write is idempotent, so "performed exactly once" is seen only on the bus (one
response, then the next access with its own data). The other tests still release the fabric reset 1.0 ns
after an edge, at the edge of the input budget. Timing of the new input path is in the top's next layout
run (t12).
