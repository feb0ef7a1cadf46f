s13 to s16: first release 1.2 run, stopped on the routed top's equivalence
===========================================================================

``make signoff`` ran on a clean clone of commit ``d378b73``, with an empty build folder and an empty HOME.
It built both levels of the base from the RTL to GDS, with the spare cells of record e01, ran a whole
sign-off run of the base partition (s13) and the base top (s14), each with ``--record``, and the own
checks on the routed netlists, and then did the same for the final revision (s15, s16). It stopped after
about 230 minutes, with exit 2, on one own check of the final, the equivalence of the routed top, so the
metal revision's part of the run was not reached.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  scan-shift  12 s    PASS  reset-x  2 s    PASS  vt-share  10 s    PASS  flat-timing  70 s
   PASS  floorplan-targets  38 s    PASS  top-ir  405 s    PASS  equivalence-top  95 s
   FAIL  equivalence-routed-top  244 s    PASS  compare-def  6 s

The routed top's check proves the layout's netlist against the RTL in two runs. The replace run, with free
registers, proved every output and every pin of the partitions. The strict run, which paired each register
of the layout with its register in the RTL, gave no answer: the prover judged that pipe 0's reset register
might hold its complement, and then found no partner for 146 registers of the RTL behind it.

.. code-block:: text

   PASS  replace equivalence of voq_top: exit 0, 3002 of 3002 compare points proven (186 outputs, 2816 pins of boxes), 3717 registers in the RTL and 3814 in the netlist
   FAIL  strict equivalence of voq_top: exit 2, INCONCLUSIVE; no compare point counts as proven, 0 undecided
         diagnosis: suspect: pipe_rst_n[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) net _00085_, may have to be the complement of the golden's pipe_rst_n[0]

The flops of a layout show their state at QN, so the strict run against the RTL lets the prover choose each
register's polarity. The base passed that way (3,002 of 3,002 points), the final and the metal revision did
not, and neither a run without the synthesis stages as hints, a full search, nor the same polarity
everywhere gave an answer. The layout's netlist uses the same flops as the synthesized one, so the strict
run now pairs the layout's registers with the synthesized netlist, with the same polarity on both sides
(commit ``c34c2cd``). The synthesized netlist's own strict run against the RTL is ``make equivalence-top``,
which passed in the same run. With one gate of the register block changed in a copy of the routed netlist,
both runs fail (``tools/README.rst``).

The final's own checks were then run again on the same build with that script (``make
final-own-checks-routed``), and all passed:

.. code-block:: text

   PASS  equivalence-routed-top: replace 3002 of 3002 compare points; strict-to-synthesis 10436 of 10436

The base's own checks and the metal revision's sign-off were started on the same build and did not end,
because the machine was shut down and its build folder was lost. The release run that followed is record
s18 to s22.

What the reports show
---------------------

.. code-block:: text

   voq_partition-base  slack setup/func/SS 0.07878 ns, counter_bank[2].u_sram.u_macro/rdata_out[38] to u_arrival.u_word.word_p3[53]
                       hold 0.008767 ns (FF); ir drop/VDD 0.37557 %, drop/VSS 0.47543 % (at most 0.8)
                       power 41.96 mW; coverage 100/100 %; mutants all 90 %, control 100 %
   voq_top-base        slack setup/func/SS 0.049156 ns, core_rst_top_n to u_register_block.init_status[5]
                       hold 0.008855 ns (FF); ir drop/VDD 1.6884 %, drop/VSS 1.6004 % (at most 2.2)
                       power 353.9 mW; coverage lines 98.9 %, branches 97.3 %; mutants all 93.3 %, control 100 %
   voq_partition-final slack setup/func/SS 0.064679 ns, counter_bank[2].u_sram.u_macro/rdata_out[38] to u_drain.u_word.word_p3[59]
                       hold 0.009651 ns (FF); frozen ports, pins, pin_order, outline: 0 changes
                       ir drop/VDD 0.33657 %, drop/VSS 0.41943 %; power 38.86 mW; mutants all 86.7 %, control 100 %
   voq_top-final       slack setup/func/SS 0.046162 ns, u_register_block.reg_addr[2] to u_pipe0/reg_addr[2]
                       hold 0.010118 ns (FF); ir drop/VDD 1.564 %, drop/VSS 1.4824 %; frozen: 0 changes
                       power 326.2 mW; coverage lines 99.0 %, branches 97.5 %; mutants all 96.7 %, control 100 %

- Own checks on the base: flat timing +14.9 ps setup (SS) and +8.7 ps hold (FF); SLVT 1.4% of the
  partition, 20.0% of the top's own cells and 5.8% of the whole design; utilization 48.6%; the top's own
  drop check 0.393%; all six scan chains shift intact, with the 22 spare flops of the partition outside
  them; 26 control outputs known from reset on; the spare plan holds at both levels (22 clusters of 20
  cells in the partition, 97 in the top, farthest row site 19.7 and 19.9 um from a cluster, 41.8 um in the
  partition's macro channels).
- Own checks on the final: flat timing +1.2 ps setup (SS) and +9.7 ps hold (FF); SLVT 1.4% of the
  partition, 19.9% of the top's own cells and 5.4% of the whole design; utilization 52.0% (51.99%) of the
  52% bound; the top's own drop check 0.326%; all six chains shift intact; the DEF comparison finds the
  final's die, rows, pins and macros equal to the base's at both levels.
- The flat timing's worst paths are output ports. Their budgets are set from the mean clock arrival of
  the registers that a run reads, and with the partitions read flat that mean is about 100 ps earlier
  than the top's own, so the flat check gives the ports about 100 ps less than sign-off does:
  ``scan_out[0]`` reads +1.2 ps there and +99.1 ps in s16, ``arr3_ready`` in the base +14.9 and
  +115.9 ps in s14. The paths inside the design have +45.6 ps or more in the flat check.

Not checked: the register files' timing and power rest on a typical view, so power and drop are
estimates. Sign-off's DRC ran on a sample of windows, its crossing check did not search the shift mode,
and ASAP7 has no LVS deck. The mutant survivors are of the kinds listed in 1.0.
