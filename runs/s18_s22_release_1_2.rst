s18 to s22: release 1.2, both revisions and the metal revision from a clean clone
=================================================================================

``make signoff`` ran on a clean clone of commit ``6221833``, with an empty build folder, from 01:55 to
04:36 (161 minutes). It built both levels of the base and the final from the RTL to GDS with the spare
cells of record e01, and the metal revision's top by the metal stage of record m01 on the final's routed
top. Each level got a whole sign-off run with ``--record`` (s18 to s22), and each revision's own checks ran
on its routed netlists. Every sign-off run passed, and every own check passed but one, the flat timing of
the metal revision, so the run ended with exit 2.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS voq_top-metal1: 30 passed; not applicable: antenna, rebuilt, faults, record

   base    PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top
   final   PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top, compare-def
   metal1  PASS scan-shift, reset-x, vt-share, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top, compare-def, check-metal-only
           FAIL flat-timing

Runs s18 to s21 gave the figures of s13 to s16 to the last digit, since the flow repeats exactly
(record s13 to s16).

What the reports show
---------------------

.. code-block:: text

   voq_partition-base  setup/func/SS 0.07878 ns, counter_bank[2].u_sram.u_macro/rdata_out[38] to u_arrival.u_word.word_p3[53]
                       hold 0.008767 ns (FF); drop/VDD 0.37557 %, drop/VSS 0.47543 % (at most 0.8)
                       power 41.96 mW; coverage 100/100 %; mutants all 90 %, control 100 %; synth_cells 19959
   voq_top-base        setup/func/SS 0.049156 ns, core_rst_top_n to u_register_block.init_status[5]
                       hold 0.008855 ns (FF); drop/VDD 1.6884 %, drop/VSS 1.6004 % (at most 2.2)
                       power 353.9 mW; coverage lines 98.9 %, branches 97.3 %; mutants all 93.3 %, control 100 %
   voq_partition-final setup/func/SS 0.064679 ns, counter_bank[2].u_sram.u_macro/rdata_out[38] to u_drain.u_word.word_p3[59]
                       hold 0.009651 ns (FF); frozen ports, pins, pin_order, outline: 0 changes
                       drop/VDD 0.33657 %, drop/VSS 0.41943 %; power 38.86 mW; mutants all 86.7 %, control 100 %
   voq_top-final       setup/func/SS 0.046162 ns, u_register_block.reg_addr[2] to u_pipe0/reg_addr[2]
                       output_setup/func/SS 0.0991 ns, u_pipe6/scan_out[0] to scan_out[0]
                       hold 0.010118 ns (FF); drop/VDD 1.564 %, drop/VSS 1.4824 %; frozen: 0 changes
                       power 326.2 mW; coverage lines 99.0 %, branches 97.5 %; mutants all 96.7 %, control 100 %
   voq_top-metal1      setup/func/SS 0.017754 ns, u_register_block.reg_addr[2]$_DFFE_PP_/QN to u_pipe0/reg_addr[2]
                       output_setup/func/SS 0.09942 ns, u_pipe6/scan_out[0] to scan_out[0]
                       hold/func/FF 0.010118 ns; frozen ports, pins, pin_order, outline, base_layers: 0 changes
                       drop/VDD 1.564 %, drop/VSS 1.4824 %; power 326.2 mW
                       coverage lines 99.267 %, branches 97.951 %; mutants all 96.667 %, control 100 %
                       bench run/test=age_counter,registers,metal1: BENCH PASS; synth_cells 27404

The metal revision's worst setup path is the register bus to pipe 0, whose source net carries the
change's new NAND2 input (record m01). Sign-off gives it +17.8 ps against the final's +46.2 ps. The
metal stage's endpoint comparison, on the flow's timing of the same layouts, lists 1,560 setup endpoints
that moved by 0.5 ps or more, the register bus and the changed response registers first (worst 45.1 ps
before, 17.9 ps after), and leaves the worst hold at 10.1 ps.

Own checks
----------

- Base: flat timing +14.9 ps setup (SS) and +8.7 ps hold (FF); SLVT 1.4% of the partition, 20.0% of the
  top's own cells and 5.8% of the whole design; utilization 48.6%; the top's own drop check 0.393%; six
  chains shift intact, with 273 spare flops outside them; 26 control outputs of the top known from reset
  on; the spare plan holds (22 clusters of 20 cells in the partition and 97 in the top, farthest row site
  19.678 and 19.894 um from a cluster, 41.796 um in the partition's macro channels); the routed top equals
  the RTL (replace run, 3002 of 3002 points) and the synthesized netlist (strict run, 10436 of 10436).
- Final: flat timing +1.2 ps setup (SS) and +9.7 ps hold (FF); SLVT 1.4%, 19.9% and 5.4%; utilization
  52.0% of the 52.0% bound; the top's own drop check 0.326%; six chains intact; both equivalence runs as
  in the base; the DEF comparison finds the die, rows, pins and macros equal to the base's at both levels.
- Metal revision: the metal-only comparison finds all 247,768 components of the final's routed top with
  the same name, master, place, orientation and status, and the macros, pins, supply nets and vias equal,
  with 47 nets reconnected, 46 rerouted and 60,210 unchanged. The routed top equals the metal1 RTL (3002 of
  3002) and its synthesized netlist (10436 of 10436). 22 of the top's 1,843 spares (tie cells aside) were
  used, and the floorplan check finds none of the other 1,821 driving a net. The other own checks give
  the final's figures.

The metal revision's flat timing
--------------------------------

.. code-block:: text

   corner slow, mode func, extracted parasitics, propagated clocks, 8 partitions
   setup WNS -15.1 ps, TNS -15.1 ps
   scan_out[0] (output)                  984.21  999.30  -15.09 (VIOLATED)
   u_pipe0/u_registers.address[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1459.31 1442.11   17.20 (MET)

   Startpoint: u_pipe6/u_drain.result_p4[25]$_SDFF_PP0_
                        395.03 1506.03   clock network delay (propagated)
                          8.18 1484.21   clock reconvergence pessimism
                               1484.21 ^ u_pipe2/u_schedule.u_coalesce.entry[27].pending[32]$_SDFFE_PP0P_/CLK

The same path in the final's flat check (s21 layouts):

.. code-block:: text

   scan_out[0] (output)                 1000.48  999.30    1.17 (MET)
                        395.32 1506.32   clock network delay (propagated)
                         24.15 1500.48   clock reconvergence pessimism
                               1500.48 ^ u_pipe7/u_schedule.ahead3_d_p2[0]$_SDFF_PP0_/CLK

The data path is the final's to the picosecond. The output's budget counts from the register whose clock
arrival is nearest the mean of all the registers that the run reads, and read flat that is a partition's
register. The reference moved from a register of pipe 7 to one of pipe 2, at the same clock arrival
within 0.3 ps, after the changed nets' parasitics moved the mean. Pipe 2's clock shares less of its path
with pipe 6's, so the pessimism removed fell from 24.2 to 8.2 ps. Sign-off, which reads the partitions
as timing views, gives the port +99.4 ps.

The path runs through the final's own cells, the partition's hold buffers on its chain output among
them, which a metal-only change keeps. The miss stands in ``signoff/pending`` as ``metal1-flat-timing``.
It is closed in the final's layout, where the top's repair can be given the flat reading of the scan
outputs' budget, and that takes a new final and a new metal stage.

Compared with release 1.1
-------------------------

Release 1.1's figures are in ``runs/signoff_release_1_1.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - base partition setup, SS
     - +53.4 ps (s09)
     - +78.8 ps (s18)
   * - base top setup, SS
     - +36.6 ps (s10)
     - +49.2 ps (s19)
   * - final partition setup, SS
     - +61.0 ps (s11)
     - +64.7 ps (s20)
   * - final top setup, SS
     - +47.2 ps (s12)
     - +46.2 ps (s21)
   * - hold, FF, worst of the four
     - +6.6 ps (s09)
     - +8.8 ps (s18)
   * - final partition utilization
     - 51.5%
     - 52.0% (51.99%), spares counted
   * - top's synthesized cells, base and final
     - 26,437 and 26,728
     - 27,158 and 26,785

The base top's worst path is now the reset of the register block's status register, and the final's the
register bus to pipe 0, not the credit tracker's read path of 1.1 (record l01). The top's synthesis reads
the partition's timing views, which changed with its layout, so its cell count moved although the spares
are not in the synthesized netlist.

Not checked
-----------

- The register files' timing and power rest on a typical view, so power and drop are estimates.
- Sign-off's DRC ran on 324 of the top's 1,617 windows, its crossing check did not search the shift
  mode, and ASAP7 has no LVS deck.
- The run used the machine's own HOME. CI runs with an empty one.
