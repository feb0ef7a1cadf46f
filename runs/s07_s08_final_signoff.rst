s07 and s08: final revision signed off at both levels
=====================================================

At commit ``b96f81b``, in the working checkout, the layouts of run f03 and f04 went through a whole sign-off
run of the final partition (s07) and then of the final top (s08), each with ``--record``, and then through
``make final-own-checks-routed``. These are the commands that ``make final-signoff`` runs after the layouts;
the layouts were up to date, so no stage was built again. This was not a clean clone.

.. code-block:: text

   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  scan-shift   PASS  reset-x   PASS  vt-share   PASS  flat-timing
   PASS  floorplan-targets   PASS  top-ir   PASS  compare-def

An earlier start of s07 failed its bench check on the ID register, which the fabric-reset run still expected
with revision 0; the bench patch was corrected (commit ``b96f81b``) and the run started again.

What the reports show
---------------------

.. code-block:: text

   voq_partition  slack setup/func/SS 0.061025 ns, counter_bank[1].u_sram.u_macro/rdata_out[41] to u_arrival.u_word.word_p3[53]
                  slack hold/func/FF 0.008861 ns, dep_data[7] to p0_departure[7]
                  frozen ports, pins, pin_order, outline: 0 changes against the base's routed DEF
                  ir drop/VDD 0.34743 %, drop/VSS 0.41943 % (at most 0.8)
                  power total 38.83 mW on the run test=workload (with the marking profile)
                  coverage lines 100 %, branches 100 %; mutants all 86.7 %, control 100 %
   voq_top        slack setup/func/SS 0.012291 ns, g_pipe[7].u_departure_buffer.read_slot to u_pipe7/dep_data[24]
                  hold 0.007034 ns (FF)
                  ir drop/VDD 1.5626 %, drop/VSS 1.481 % (at most 2.2), at the partitions' centre lines
                  power total 326 mW; coverage lines 99.0 %, branches 97.5 %; mutants all 96.7 %, control 100 %
                  levels voq_partition says PASS; frozen: 0 changes in ports, pins, pin order and outline

- The bench's latency runs pass on the final: 6 cycles of decision latency and 5 of occupancy lag, as in
  the base, and the workload keeps 8 decisions and 8 departures a cycle while it marks packets.
- The top's setup margin is 12.3 ps, on the departure path to pipe 7, which has set the top's margin since
  the first layouts.
- The own checks read flat timing at +25.5 ps setup (SS) and +8.0 ps hold (FF), SLVT at 1.9% of the
  partition and 5.3% of the whole design, utilization 51.5%, and the top's drop at 0.35% (VDD) and 0.39%
  (VSS) with the partitions' current over their via stacks.
- The mutant survivors are of the same kinds as in the base: reset values that the first edge after reset
  overwrites (a pending decrement, a decision word's level bit and a drain result), the in-flight flag of a
  coalescing-buffer entry, and a clock gate's test enable.

Not checked: the same estimates as in the base hold for the register files' timing and power. Each
revision's power comes from its own workload run, which differ in the final's marking profile.
