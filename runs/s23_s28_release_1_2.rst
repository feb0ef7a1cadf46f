s23 to s28: release 1.2 with the chain output buffers and the output hold-buffer removal
=========================================================================================

The release run was made again after record f06, whose changes close the metal revision's flat timing.

s23: the first start
--------------------

A first start of ``make signoff``, on a commit before ``a7ff64e``, on a clean clone, stopped after the
base partition's whole sign-off (s23): SIGNOFF FAIL, with rtl, structure, crossings, equiv, power, ir,
gatesim and parasitics failing. The partition's routed netlist named the new chain output buffer and its
net after the chain's last flop, so the netlist held ``assign scan_out[0] = \u_...scan_out ;`` with an
escaped name, and sign-off's netlist reader rejected it. Commit ``a7ff64e`` names the buffer
``scan_out_buffer_K`` and gives its output net the port's own name, and the scan stitch stops with an
error if a net of the port's name is left unconnected. The layout is otherwise the same. The build
folder of that start was not kept.

s24 to s28
----------

``make signoff`` ran on a clean clone of commit ``a7ff64e`` under the project's parent folder, with an
empty build folder and an empty HOME, from 19:17 to 00:17 (299 minutes, the last three hours beside a CI run on the same cores). It built both levels of the base
and the final from the RTL to GDS, and the metal revision's top by the metal stage of record m01 on the
final's routed top. Each level got a whole sign-off run with ``--record`` (s24 to s28), and each
revision's own checks ran on its routed netlists. Every sign-off run passed, every own check passed, and
the run ended with exit 0. The lock check passed in each run (0 of 7 locked files missing or changed).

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
   metal1  PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top, compare-def, check-metal-only

What the reports show
---------------------

.. code-block:: text

   voq_partition-base  setup/func/SS 0.052778 ns, counter_bank[3].u_sram.u_macro/rdata_out[38] to u_departure.u_word.word_p3[61]
                       hold/func/FF 0.005607 ns, scan_in[2] to free_cells[6] (SI)
                       drop/VDD 0.37557 %, drop/VSS 0.47543 % (at most 0.8); power 42.0 mW, leakage 0.813 mW
                       coverage 100/100 %; mutants all 86.7 %, control 100 %; synth_cells 19959
                       utilisation 48.71 %, 24,460 placed cells
   voq_top-base        setup/func/SS 0.041286 ns, u_pipe1/occ_sub[3] to u_occupancy_hub.removed[9]
                       output_setup/func/SS 0.12608 ns, g_pipe[1].u_departure_buffer.init_seen to dep1_ready
                       hold/func/FF 0.010025 ns, u_credit_tracker.grant_count[6] to u_credit_tracker.taken_cells[60] (SI)
                       drop/VDD 1.69 %, drop/VSS 1.602 % (at most 2.2); power 353.8 mW
                       coverage lines 98.9 %, branches 97.3 %; mutants all 93.3 %, control 100 %
                       synth_cells 27278, 59,289 placed cells
   voq_partition-final setup/func/SS 0.060536 ns, counter_bank[0].u_sram.u_macro/rdata_out[38] to u_arrival.u_word.word_p3[59]
                       hold/func/FF 0.007792 ns, arr_data[6] to p0_arrival[6]
                       frozen ports, pins, pin_order, outline: 0 changes
                       drop/VDD 0.33657 %, drop/VSS 0.41943 %; power 38.86 mW, leakage 0.816 mW
                       coverage 100/100 %; mutants all 86.7 %, control 100 %; synth_cells 22226
                       utilisation 51.90 %, 26,880 placed cells
   voq_top-final       setup/func/SS 0.039036 ns, u_pipe0/occ_add[4] to u_occupancy_hub.added[7]
                       output_setup/func/SS 0.15752 ns, g_pipe[0].u_departure_buffer.init_seen to dep0_ready
                       hold/func/FF 0.010177 ns, u_credit_tracker.g_dest[13].change[8] to change[10] (SI)
                       frozen ports, pins, pin_order, outline: 0 changes
                       drop/VDD 1.5636 %, drop/VSS 1.4821 %; power 326.0 mW
                       coverage lines 99.0 %, branches 97.5 %; mutants all 96.7 %, control 100 %
                       synth_cells 26736, 57,952 placed cells
   voq_top-metal1      setup/func/SS 0.03861 ns, u_register_block.reg_addr[9] to u_pipe0/reg_addr[9]
                       output_setup/func/SS 0.15752 ns, g_pipe[0].u_departure_buffer.init_seen to dep0_ready
                       hold/func/FF 0.010177 ns, the final's path
                       frozen ports, pins, pin_order, outline, base_layers: 0 changes
                       drop/VDD 1.5636 %, drop/VSS 1.4821 %; power 326.0 mW
                       coverage lines 99.3 %, branches 98.0 %; mutants all 96.7 %, control 100 %
                       bench run/test=age_counter,registers,metal1: BENCH PASS; synth_cells 27156

The scan outputs are no longer near the worst: the final top's worst output is ``dep0_ready`` at
+157.5 ps, against ``scan_out[0]`` at +99.1 ps in s21. The base partition's setup fell from +78.8 ps (s18)
to +52.8 ps, on the SRAM read path to the departure lane's word register: the chain output buffers
changed the placement, and the read data's path to ``word_p3`` is longer in the new one. It stays above
the +40 ps target. Its hold, +5.6 ps at FF on a scan input to the first flop of a chain, is the thinnest
of the five runs. The metal revision's worst setup path is the register bus to pipe 0 at +38.6 ps,
whose address registers also drive the change's new decode (record m01); the final's worst path, the
occupancy-hub adder at +39.0 ps, is unchanged in metal1.

Own checks
----------

- Base: flat timing +31.7 ps setup (SS, functional) and +6.6 ps hold (FF), the shift mode passing at
  both corners; SLVT 1.7% of the partition, 23.6% of the top's own cells and 6.8% of the whole design;
  utilization 48.7%; the top's own drop check 0.375%; six chains shift intact, with 273 spare flops
  outside them (22 in a partition); the spare plan holds (farthest row site 19.678 um from a cluster in
  the partition and 19.894 um in the top, 41.796 um in the partition's macro channels, channels of
  11.88 um); the synthesized top equals the RTL (replace and strict runs, 3008 of 3008 points), the
  routed top the RTL (replace, 3002 of 3002) and the synthesized netlist (strict, 10436 of 10436).
- Final: flat timing +39.8 ps setup (SS, functional) and +8.4 ps hold (FF), the shift mode passing;
  SLVT 1.5%, 20.5% and 5.5%; utilization 51.9% of the 52.0% bound; the top's own drop check 0.354%; six
  chains intact, 22 spare flops outside a partition's chains; both equivalence runs as in the base; the
  DEF comparison finds the die, rows, pins and macros equal to the base's at both levels (428 pins and 6
  macros in the partition, 937 pins and 8 partitions in the top).
- Metal revision: flat timing +38.4 ps setup (SS) and +8.4 ps hold (FF), the shift mode passing; the
  metal-only comparison finds all 245,838 components of the final's routed top with the same name,
  master, place, orientation and status, and the die, rows, tracks, macros, pins, supply nets and vias
  equal, with 46 nets reconnected, 30 rerouted and 59,080 unchanged. The routed top equals the metal1 RTL
  (3002 of 3002) and its synthesized netlist (10436 of 10436). 22 of the top's 1,843 spares (tie cells
  aside) were used, and the floorplan check finds none of the other 1,821 driving a net. The other own
  checks give the final's figures.

Compared with the first release run
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - s18 to s22
     - s24 to s28
   * - base partition setup, SS
     - +78.8 ps (s18)
     - +52.8 ps (s24)
   * - base top setup, SS
     - +49.2 ps (s19)
     - +41.3 ps (s25)
   * - final partition setup, SS
     - +64.7 ps (s20)
     - +60.5 ps (s26)
   * - final top setup, SS
     - +46.2 ps (s21)
     - +39.0 ps (s27)
   * - metal1 top setup, SS
     - +17.8 ps (s22)
     - +38.6 ps (s28)
   * - hold, FF, worst of the five
     - +8.8 ps (s18)
     - +5.6 ps (s24)
   * - flat setup at SS, base, final, metal1 (own check)
     - +14.9, +1.2, -15.1 ps
     - +31.7, +39.8, +38.4 ps
   * - final partition utilization
     - 51.99%
     - 51.90%
   * - top's synthesized cells, base and final
     - 27,158 and 26,785
     - 27,278 and 26,736

Release 1.1's figures are in ``runs/signoff_release_1_1.csv``, and those of s18 to s22 in
``runs/signoff_release_1_2_s18_s22.csv``.

Not checked
-----------

- The register files' timing and power rest on a typical view, so power and drop are estimates.
- Sign-off's DRC ran on 36 of the partition's 128 windows and 324 of the top's 1,617, its crossing check
  did not search the shift mode, and ASAP7 has no LVS deck.
- Mutants that survive in both partitions (s24, s26): an inverted reset bit of ``u_schedule.pending_d_p2``
  and one of ``decision``, the scan enable of a register file's clock gate held at 0, and the write strobe
  of coalescing entry 16 held at 0. The testbench, locked as released, does not detect them; the
  partitions catch 26 of 30 (86.7%, the bar is 85%). In the tops, an inverted reset bit of pipe 6's
  ``u_drain.result_p4`` survives in both revisions, and one of pipe 0's ``u_schedule.take_p2`` in the base.
