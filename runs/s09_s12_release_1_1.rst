s09 to s12: release 1.1, both revisions signed off in one make signoff
======================================================================

``make signoff`` ran on a clean clone of commit ``8190e5f``, with an empty build folder and an empty HOME.
It built both levels of the base from the RTL to GDS (the partition, its routed views, the top and its
ECO), ran a whole sign-off run of the base partition (s09) and the base top (s10), each with ``--record``,
and the own checks on the routed netlists, and then did the same for the final revision (s11, s12),
whose own checks include the DEF comparison with the base. It took 113.5 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan-shift  19 s    PASS  reset-x  1 s    PASS  vt-share  7 s    PASS  flat-timing  40 s
   PASS  floorplan-targets  25 s    PASS  top-ir  269 s    PASS  equivalence-top  41 s
   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  scan-shift  7 s    PASS  reset-x  1 s    PASS  vt-share  7 s    PASS  flat-timing  47 s
   PASS  floorplan-targets  38 s    PASS  top-ir  351 s    PASS  equivalence-top  63 s    PASS  compare-def  5 s

An earlier start at commit ``6be6594`` stopped after eight minutes, in the base top's ECO: a clean build
has no log folder for the ECO's work area, and the first extraction could not write its log there. The
ECO now makes that folder (commit ``8190e5f``), and the run was started again from an empty build folder.

The base partition's routed DEF is byte for byte that of release 1.0 (s05), and the final partition's that of s07. The tops
were laid out again with the skid buffers under their own pins and the ECO on parasitics extracted with via
resistance (record l01). The clean build gave the same layouts as the working checkout: the base top's ECO
read -20.67 ps before its repair and +36.1 ps after it in both.

What the reports show
---------------------

.. code-block:: text

   voq_partition-base  slack setup/func/SS 0.053383 ns, counter_bank[3].u_sram.u_macro/rdata_out[38] to u_drain.u_word.word_p3[61]
                       hold 0.006607 ns (FF); ir drop/VDD 0.37557 %, drop/VSS 0.47543 % (at most 0.8)
                       power 41.98 mW; coverage 100/100 %; mutants all 90 %, control 100 %
   voq_top-base        slack setup/func/SS 0.036572 ns, u_credit_tracker.read_balance[3] to u_register_block.response_data[3]
                       hold 0.010096 ns (FF); ir drop/VDD 1.6894 %, drop/VSS 1.6013 % (at most 2.2)
                       power 353.7 mW; coverage lines 98.9 %, branches 97.3 %; mutants all 93.3 %, control 100 %
   voq_partition-final slack setup/func/SS 0.061025 ns; hold 0.008861 ns (FF); frozen ports, pins, pin_order, outline: 0 changes
                       ir drop/VDD 0.34743 %, drop/VSS 0.41943 %; power 38.83 mW; mutants all 86.7 %, control 100 %
   voq_top-final       slack setup/func/SS 0.04718 ns, u_pipe0/occ_sub[7] to u_occupancy_hub.removed[9]
                       hold 0.010118 ns (FF); ir drop/VDD 1.5626 %, drop/VSS 1.4811 %; frozen: 0 changes
                       power 325.7 mW; coverage lines 99.0 %, branches 97.5 %; mutants all 96.7 %, control 100 %

- Own checks on the base: flat timing +29.5 ps setup (SS) and +4.8 ps hold (FF) with both levels' parasitics
  extracted with via resistance; SLVT 1.6% of the partition, 22.7% of the top's own cells and 6.5% of the
  whole design; utilization 48.2%; the top's own drop check 0.371%; all six scan chains shift intact; 26
  control outputs known from reset on; the top's equivalence passes both runs.
- Own checks on the final: flat timing +45.0 ps setup (SS) and +8.0 ps hold (FF); SLVT 1.9% of the
  partition, 23.1% of the top's own cells and 6.3% of the whole design; utilization 51.5%; the top's own
  drop check 0.309%; all six chains shift intact; the top's equivalence passes both runs; the DEF
  comparison finds the final's die, rows, pins and macros equal to the base's at both levels.
- The departure lanes after the fix, with the flow's extraction with via resistance on these layouts, are
  in record l01.

Compared with release 1.0 (``runs/signoff_release_1_0.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - base top setup, SS
     - +40.5 ps (s06)
     - +36.6 ps (s10)
   * - final top setup, SS
     - +12.3 ps (s08)
     - +47.2 ps (s12)
   * - base top hold, FF
     - +10.1 ps (s06)
     - +10.1 ps (s10)
   * - final top hold, FF
     - +7.0 ps (s08)
     - +10.1 ps (s12)
   * - base flat timing, setup and hold
     - +24.6 and +7.0 ps (router's extraction)
     - +29.5 and +4.8 ps (extraction with via resistance)
   * - final flat timing, setup and hold
     - +25.5 and +8.0 ps (router's extraction)
     - +45.0 and +8.0 ps (extraction with via resistance)

The base top's margin is 3.9 ps smaller than in 1.0. Its ECO now repairs on sign-off's own parasitics and
stops once every path clears its margin, where the old one, on the router's extraction, happened to
leave more on that layout. The flat hold is 2.2 ps smaller because flat timing now reads via resistance
too. The final top's margin grew by 34.9 ps, from the lanes to pipes 4 to 7.

Not checked: the register files' timing and power rest on a typical view, so power and drop are
estimates. Sign-off's DRC ran on a sample of windows (see its notes in each report), its crossing check did
not search the shift mode, and ASAP7 has no LVS deck. The mutant survivors are of the kinds listed in 1.0.
