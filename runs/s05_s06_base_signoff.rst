s05 and s06: base revision signed off at both levels
====================================================

``make signoff`` ran on a clean clone of commit ``c064210``, with an empty build folder. It built both levels of
the base revision from the RTL to GDS (the partition, its routed views, the top and its ECO), ran a whole
sign-off run of the partition (s05) and then of the top (s06), each with ``--record``, and then the own
checks on the routed netlists. The make run took about 63 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan-shift  19 s        PASS  flat-timing  39 s
   PASS  reset-x  1 s            PASS  floorplan-targets  27 s
   PASS  vt-share  5 s           PASS  top-ir  327 s

The clean build gave the same layouts as the working build of run t12: the top's flow report reads the same
+39.1 ps setup and +10.4 ps hold after its ECO.

What the reports show
---------------------

.. code-block:: text

   voq_partition  slack setup/func/SS 0.053383 ns, counter_bank[3].u_sram.u_macro/rdata_out[38] to u_drain.u_word.word_p3[61]
                  slack hold/func/SS 0.023221 ns, scan_in[1] to level_bus[139]
                  ir drop/VDD 0.37557 % (at most 0.8), drop/VSS 0.47543 %, fed at the top's 378 via stacks a rail
                  power total 41.98 mW on the run test=workload, mode func, corner TT
                  coverage lines 100 %, branches 100 %; mutants all 90 %, control 100 %
   voq_top        slack setup/func/SS 0.040548 ns, u_pipe0/occ_sub[5] to u_occupancy_hub.removed[8]
                  slack output_setup/func/SS 0.11351 ns, g_pipe[7].u_departure_buffer.init_seen to dep7_ready
                  slack min_period/func/SS 0.050391 ns, u_pipe0/core_clk
                  ir drop/VDD 1.6893 % (at most 2.2), 11.8 mV at u_pipe6 (91.8, 134.817)
                  ir drop/VSS 1.6014 % (at most 2.2), 11.2 mV at u_pipe0 (91.8, 665.793)
                  power total 353.7 mW; coverage lines 98.9 %, branches 97.3 %; mutants all 93.3 %, control 100 %

- Timing. The top's worst setup path is now the occupancy report from pipe 0 into the hub, no longer the
  departure words (run t12). Hold at the fast corner is +10.1 ps at the top (its worst end is a scan input of
  the north-band skid buffers) and +6.6 ps in the partition; flat timing reads +24.6 ps setup and +7.0 ps hold.
- IR drop. The command still puts each partition's current on its centre line, and its worst points stay
  there, but with a VDD and a VSS strap on that line it reads 1.69% and 1.60%, under the top's 2.2%. The own
  check reads 0.43% (VDD) and 0.48% (VSS) with the current spread over the via stacks. The drops of the two
  levels add up to at most 2.16%, within the 3% per rail.
- DRC and LVS pass on the new grid (258 rules of the kit's deck; ASAP7 has no LVS deck, so LVS traces the
  GDS's metal to the cells' pins).
- The mutant survivors are those of the freeze: two reset values that the first edge after reset overwrites
  while their valid bits are low, the in-flight flag of a coalescing-buffer entry, which only adds a
  register-file read, and a clock gate's test enable held at 0. The last acts only with ``scan_en`` high and
  shows only at the register files' clock pins; a bench run that watched those pins was written and killed
  it, but sign-off's rules keep the bench from reaching inside the design (and the mutant check from building
  it), so it was not kept.

Not checked here: the figures rest on the register files' typical view (derated by 10%) and on their Liberty
clock energy plus the specification's 3 mW, so timing and power through them are estimates.
