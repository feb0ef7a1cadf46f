# Ouray-VOQ

Ouray-VOQ is the ingress admission engine of a deep-buffer line-card switch ASIC.
Each of eight ingress pipes owns 512 virtual output queues (64 fabric destinations
x 8 traffic classes) and, every core cycle, admits or drops one arrival against a
dynamic threshold of the free shared buffer and applies one departure. One
hardened partition, `voq_partition`, serves each pipe and is placed eight times
under the top level `voq_top`, which holds the fabric credit tracker, the shared
occupancy counters and an AHB-Lite register slave. The target is ASAP7 at 900 MHz
(1.111 ns at SS, 0.63 V, 100 C).

![Routed final top: eight partitions in one column, the east spine, the north and south bands](doc/images/voq_top_routed.png)

The routed top of the final revision (run s16), whole die without its supply grid: the eight partitions
in one column with pipe 0 at the north, the channels between them, the credit tracker and skid buffers
in the north band, the AHB-Lite slave in the south band and the east spine with the occupancy hub and
register block at mid-height. The vertical wires over the partitions are the top's M7. The picture is
drawn by `make final-images-routed`.

## Status

**Release 1.2** is commit `6221833`. It adds spare cells to both levels and a first metal-only change of
the final top, the revision `metal1`. One `make signoff` on a clean clone of that commit, with an empty
build folder, built both levels of the base and the final and the metal revision's top from the RTL to
GDS in 161 minutes, and gave SIGNOFF PASS for the base partition (s18), the base top (s19), the final
partition (s20), the final top (s21) and the metal revision's top (s22). Every own check of the base and
the final passed, the final's DEF comparison with the base included. Of the metal revision's own checks,
the metal-only comparison, the equivalence and all others passed but flat timing, which misses setup by
15.1 ps at the output `scan_out[0]` and stands in `signoff/pending`, so the run ended with exit 2 and the
metal revision is not closed (record s18 to s22). The commits after `6221833` change only records,
documents, the pending list, the order of CI's steps, and the clock tree's wait for the partition's routed
views in the Makefile, which changes no layout. Figures name the run that made them; `runs/`
holds a record of each, `runs/signoff.csv` the figures that s18 to s22 recorded, and
`runs/signoff_release_1_1.csv` and `runs/signoff_release_1_0.csv` those of the earlier releases.

- **Both revisions are signed off at both levels** (s18 to s21). **The metal revision's top passes
  sign-off** (s22) **and one own check fails** (`metal1-flat-timing` in `signoff/pending`). CI (`.ci/run`,
  27 steps) passed on a clean clone of `6221833` in 21.5 minutes beside the release run, and on a clean
  clone of `b7b093a`, whose later commits change only documents, in 21.3 minutes. Its longest group is
  the base top's function checks followed by the metal revision's (523 and 755 s on four cores).
- The testbench, the model and the final revision's bench patch are locked as released in 1.0 (sign-off's
  `lock` check passes). The metal revision's RTL, model and bench changes are a patch of their own in
  `eco/metal1`.
- **Spare cells.** Clusters of 20 cells (inverters, buffers, NAND2, NOR2, AOI and OAI, AO22, XOR2, tie
  cells and a flop) are placed and fixed before placement, every input on its cluster's tie cell: 22
  clusters (440 cells, 35.6 um2) in each partition, so that every row site lies within 20 um of one (42 um
  in the macro channels), and 97 clusters (1,940 cells, 156.9 um2) over every row of the top's own logic.
  Their leakage in sign-off's power runs is 0.25 uW a partition and 1.09 uW in the top, 3.1 uW in all
  (s20, s21). The plan is in the specification, section Spare cells, and record e01.
- **Metal revision.** `metal1` reads 0x564F5102 from `ID`, and completes a read of an unmapped offset of
  the top window with OKAY and zero. A scripted stage on the final's routed top rewires 22 of the spares
  and routes the 47 changed nets again (`doc/metal1_change.rst`, record m01). The metal-only check finds
  every one of the 247,768 components of the final in place, with the same master, orientation and status,
  and the die, rows, pins, macros and fill unchanged (s22 layout). The change takes the top's worst setup
  path, the register bus to pipe 0, from +46.2 ps (s21) to +17.8 ps (s22).
- **Worst paths of the tops.** Release 1.1's worst base path ran from the credit tracker's read balance
  to the register block's response register; record l01 now says so, where it runs and what limits it,
  and why the lane to pipe 3 lost margin to the skid strip. The flow's extraction reads the via
  resistances from the platform's RC settings at run time.
- Both revisions keep the frozen outlines: partition die 151.2 x 76.68 um, top die 204.12 x 766.26 um. The
  DEF comparison script shows that the final's outlines, pins and macro placements match the base's at
  both levels.

Still open or not checked:

- The metal revision's flat timing misses setup at SS by 15.1 ps at `scan_out[0]` (own check, s22
  layouts), where sign-off gives +99.4 ps. The data path is the final's. The port's budget counts from the
  register nearest the mean clock arrival of the flat design, and that reference moved from pipe 7 to
  pipe 2 with the changed nets' parasitics, which took 16 ps of clock pessimism credit. A metal-only
  change keeps the path's cells. Two attempts on new layouts of the final were tried and not kept. A
  repair budget for the scan outputs on the final top gained 14.7 ps and left the final's flat check at
  -0.45 ps (record f01). A buffer of its own for each partition chain's output gave the scan outputs
  115 ps or more, but the new layouts left `arr7_ready` 3.8 ps short in the final's flat check (record
  f02). The ready outputs carry hold buffers from the global route stage's repair that the routed top
  does not need (`arr1_ready`: four buffers, 108 ps at SS, with 96.4 ps of hold slack at FF; record f05),
  so the third attempt is the partition's chain output buffers of f02 together with a repair step on the
  routed top that takes such hold buffers out of core-clock outputs. It has not been built.
- The final partition's utilization is 51.99% of the 52% bound with the spares counted (own check, s20
  layout), which leaves 0.66 um2. A larger final drop would have to give up spares.
- The top's synthesized cell count moved from 26,437 to 27,158 (base) and from 26,728 to 26,785 (final),
  because the top's synthesis reads the partition's timing views, which changed with its layout. The
  spares are not in the synthesized netlist, and the top's RTL with release 1.1's views synthesizes to
  26,445 cells.
- The metal revision's fix used the spares nearest the changed registers and was not compared with
  another choice. Its worst path, the register bus to pipe 0, carries the new decode's load and keeps
  +17.8 ps (s22).
- Flat timing gives output ports about 100 ps less than sign-off, because their budgets follow the mean
  clock arrival of the registers that a run reads: `scan_out[0]` reads +1.2 ps in the flat check of the
  final and +99.1 ps in s21 (record s18 to s22).
- The register files have a typical view only, so timing through them is derated by 10% and their power
  rests on their Liberty clock energy plus the specification's 3 mW. Power and drop figures are estimates
  for that reason.
- Sign-off's DRC deck runs on a sample of windows. Markers in the rules that stock blocks also break are
  not judged, and ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins without
  extracting devices.
- Sign-off's crossing check does not search the shift mode, which only shifts the chains.
- The top's equivalence holds the scan enable low and leaves out glitches on clocks and resets and the
  crossings between the clocks, which are left to the crossing check and the testbench.
- Each revision's power comes from its own testbench workload, so the revisions' power figures are not
  compared (`doc/final_cost.rst`).
- The mutant survivors listed in the run records change nothing the interface defines at the pins. The
  final partition is one survivor above the 85% bar.

## Targets and measured results

| target | required | base | final | metal1 (top) |
| --- | --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0 | setup +78.8 ps, hold +8.8 ps (FF), every mode and corner (s18) | setup +64.7 ps, hold +9.7 ps (FF), every mode and corner (s20) | the final's partition (s20) |
| core clock at SS, top | 1.111 ns, slack >= 0 | setup +49.2 ps, hold +8.9 ps (FF), every mode and corner (s19) | setup +46.2 ps, hold +10.1 ps (FF), every mode and corner (s21) | setup +17.8 ps, hold +10.1 ps (FF), every mode and corner (s22) |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner (s19) | met in every mode and corner (s21) | met in every mode and corner (s22) |
| flat timing across the hierarchy | slack >= 0 | setup +14.9 ps SS, hold +8.7 ps FF (own check, s19 layouts) | setup +1.2 ps SS, hold +9.7 ps FF (own check, s21 layouts) | setup -15.1 ps SS at `scan_out[0]`, listed in `signoff/pending`; hold +9.7 ps FF (own check, s22 layouts) |
| SLVT share | at most 32% of cells | 1.4% partition, 20.0% top's own, 5.8% whole (own check, s19 layouts) | 1.4% partition, 19.9% top's own, 5.4% whole (own check, s21 layouts) | 1.4% partition, 19.9% top's own, 5.4% whole (own check, s22 layouts) |
| partition outline | about 2:1, 52% for the final | 151.2 x 76.68 um, 48.6% with spares (own check, s18 layout) | same outline, 51.99% with spares (own check, s20 layout) | the final's |
| outline, pins and macros of the final | as in base | | match at both levels (own check `compare-def`, s20 and s21 layouts) | match (own check, s22 layout) |
| metal-only change | no cell added, removed, moved or resized | | | 247,768 components unchanged, 47 nets reconnected, 46 rerouted (own check, s21 and s22 layouts) |
| channels between partitions | at most 12 um | 11.88 um (own check) | 11.88 um (own check) | 11.88 um |
| static IR drop, partition | 0.8% of the 3% | 0.38% VDD, 0.48% VSS (s18) | 0.34% VDD, 0.42% VSS (s20) | the final's (s20) |
| static IR drop, top | 2.2% of the 3% | 1.69% VDD, 1.60% VSS in sign-off (s19); 0.39% in the own check | 1.56% VDD, 1.48% VSS in sign-off (s21); 0.33% in the own check | 1.56% VDD, 1.48% VSS in sign-off (s22); 0.33% in the own check |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 (s18, s19) | 8.000 and 8.000 (s20, s21) | 8.000 and 8.000 (s22) |
| decision latency | at most 7 cycles | 6 (s18, s19) | 6 (s20, s21) | 6 (s22) |
| occupancy lag | at most 5 cycles | 5 (s18, s19) | 5 (s20, s21) | 5 (s22) |
| partition size | about 22,000 cells; final about 8% more | 19,959 after synthesis (s18) | 22,226 after synthesis (s20), +11.4% | the final's |
| top size | about 14,000 cells of its own | 27,158 after synthesis (s19) | 26,785 after synthesis (s21) | 27,404 after synthesis of the metal1 RTL (s22); the layout keeps the final's cells |
| spare cells | by the plan | 440 a partition, 1,940 in the top (own check) | 440 a partition, 1,940 in the top (own check) | 22 of the top's used |
| coverage | 90% lines and branches | partition 100/100, top 98.9/97.3 (s18, s19) | partition 100/100, top 99.0/97.5 (s20, s21) | top 99.3/98.0 (s22) |
| mutants | 85% all, 70% control | partition 90/100, top 93.3/100 (s18, s19) | partition 86.7/100, top 96.7/100 (s20, s21) | top 96.7/100 (s22) |
| scan | full scan, 4 chains a partition | every chain of the six shifts intact (own check, s19 layouts) | every chain of the six shifts intact (own check, s21 layouts) | every chain of the six shifts intact (own check, s22 layouts) |
| power | estimate 50 to 80 mW a partition | 42.0 mW a partition, 353.9 mW in all (s18, s19) | 38.9 mW a partition, 326.2 mW in all, on a workload that marks packets (s20, s21) | 326.2 mW in all (s22) |
| whole sign-off | SIGNOFF PASS at both levels | PASS and PASS (s18, s19) | PASS and PASS (s20, s21) | PASS (s22) |

The cost of the final revision against the base is in `doc/final_cost.rst`, and the metal revision's
change in `doc/metal1_change.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels of both revisions and on the metal revision's top, synthesis
and layout of both levels of the base and of the final partition through placement,
the equivalence check of each placed partition and each synthesized top against its
RTL, the sign-off command's early check of the placed layouts, the floorplan checks
with their tests on wrong inputs (spare cells included), the DEF comparison's test
and the metal-only check's tests, and ends with a pass and fail count. The steps run
in five groups side by side, each on cores of its own.

Every target builds the base revision; `make final-TARGET` builds the same target
for the final revision, from a copy of the RTL, model and bench with the patches in
`eco/final` applied (`make final-source`), and `make metal1-TARGET` for the metal
revision, from a copy with the patches of `eco/metal1` applied after those
(`make metal1-source`). The metal revision's partition is the final's, and its top
is the final's routed top with spare cells rewired (`doc/metal1_change.rst`).

| target | what it builds |
| --- | --- |
| `make ci` | everything CI runs, with a pass and fail count |
| `make place-partition`, `make place-top` | synthesis through detailed placement, spare cells included |
| `make equivalence-partition`, `make equivalence-top` | the placed partition netlist, and the synthesized top with the partitions compared at their pins, against the RTL |
| `make equivalence-routed-top` | the routed top netlist against the RTL (`make metal1-equivalence-routed-top` for the metal revision) |
| `make check-floorplan`, `make check-top-floorplan` | floorplan, spare-cell, scan and layer targets on the placed layouts |
| `make gds-partition`, `make gds-eco-top` | clock tree, routing, the top's ECO and the GDS of each level; for the metal revision, the spare-cell change on the final's routed top |
| `make check-metal-only` | the metal revision's routed top against the final's: every cell in place, the changed nets listed (`make metal1-check-metal-only`) |
| `make power-sources` | the feed points of both IR-drop checks, written into the sign-off configurations |
| `make own-checks-routed` | scan shift, reset from X, SLVT share, flat timing, floorplan targets, the top's IR drop, the top's equivalence before and after layout and, for the final and the metal revision, the DEF comparison with the base (and the metal-only check), on the routed layouts |
| `make signoff` | both levels of the base and the final and the metal revision's top to GDS, a whole sign-off run of each, and the own checks on the routed netlists (`make final-signoff` runs the final and the metal revision, `make metal1-signoff` the metal revision) |
| `make handoff`, `make final-handoff`, `make metal1-handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and timing reports of both levels in `build/handoff/REVISION` |
| `make departure-lanes` | worst slack of each pipe's departure paths on the routed top |
| `make images`, `make images-routed` | the placed layouts, and the routed top as a whole |

`build/` holds every generated file and is never committed. Each stage is redone
when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). The layout flow is OpenROAD-flow-scripts with
the ASAP7 platform and our own hooks in `flow/`. Verilator runs the testbench.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, the final revision's cost, the metal revision's change |
| `rtl/` | Verilog of the partition, the top and the wrappers (base revision) |
| `eco/final/`, `eco/metal1/` | the final and the metal revision's patches to the RTL, the model and the bench |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/`, `scripts/` | layout flow, tool layer, checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the checks are seen to fail on |
