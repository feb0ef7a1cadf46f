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

The routed top of the final revision (run s12), whole die without its supply grid: the eight partitions
in one column with pipe 0 at the north, the channels between them, the credit tracker and skid buffers
in the north band, the AHB-Lite slave in the south band and the east spine with the occupancy hub and
register block at mid-height. The vertical wires over the partitions are the top's M7. The picture is
drawn by `make final-images-routed`.

## Status

**Release 1.1** is commit `e1c6b60`. One `make signoff` on a clean clone of commit `8190e5f`, with an
empty build folder, built both levels of both revisions from the RTL to GDS, gave SIGNOFF PASS for the
base partition (s09), the base top (s10), the final partition (s11) and the final top (s12), and passed
every own check after each, the final's DEF comparison with the base included. The commits after
`8190e5f` change only records and documents. Figures name the run that made them; `runs/` holds a record
of each, `runs/signoff.csv` the figures that these runs recorded, and `runs/signoff_release_1_0.csv`
those of release 1.0 (s05 to s08) for comparison.

- **Both revisions are signed off at both levels** (s09 to s12). CI (`.ci/run`, 24 steps) passed on a
  clean clone of `e1c6b60` in 12.6 minutes.
- Release 1.1 changes no function, and the testbench, the model and the final revision's bench patch
  are locked as released in 1.0 (sign-off's `lock` check passes).
- **Departure lanes.** The top's setup margin at SS is now +36.6 ps (base) and +47.2 ps (final), against
  +40.5 and +12.3 ps in 1.0. Each skid buffer stands under its own north pins, so the lanes to pipes 4
  to 7 no longer run west and back along the north band, and the flow extracts the routed layout with
  the kit's via resistance as sign-off does, so the ECO's margin is the one sign-off sees (record l01).
- **Equivalence of the top.** Sign-off's RTL check of the top rests 39 of its 14,153 compare points
  (`u_credit_tracker.source_change`) on 20,000 random cycles. The project's own equivalence check
  (`make equivalence-top`) proves the synthesized top equal to its RTL in both revisions, register by
  register, those 39 included.
- The RTL is frozen at commit `113e28e` (record r01), with one change for the AHB-Lite reset rule
  (finding R13, record r02). The final revision is a patch on a copy of that RTL (`eco/final`).
- Both revisions have the frozen outlines: partition die 151.2 x 76.68 um, top die 204.12 x 766.26 um.
  The DEF comparison script shows that the final's outlines, pins and macro placements match the base's
  at both levels. Nothing stands in `signoff/pending`.

Still open or not checked:

- The register files have a typical view only, so timing through them is derated by 10% and their power
  rests on their Liberty clock energy plus the specification's 3 mW. Power and drop figures are estimates
  for that reason.
- Sign-off's DRC deck runs on a sample of windows: 36 of the partition's 128 and 324 of the top's 1,617.
  Markers in the rules that stock blocks also break (14 rules at the top) are not judged, and ASAP7 has
  no LVS deck, so LVS traces metal and vias to the cells' pins without extracting devices.
- Sign-off's crossing check does not search the shift mode, which only shifts the chains.
- The top's equivalence holds the scan enable low and leaves out glitches on clocks and resets and the
  crossings between the clocks, which are left to the crossing check and the testbench. It covers the
  synthesized top with the partitions compared at their pins. Sign-off's equivalence check compares the
  routed top with the synthesized one, also with the scan enable held low.
- Each revision's power comes from its own testbench workload, and the final's bench writes a marking
  profile first, so the two revisions' power figures are not compared (`doc/final_cost.rst`).
- The mutant survivors listed in the run records (reset values that the first edge overwrites, an
  in-flight flag that only adds a read, and a clock gate's test enable, which acts only with `scan_en`
  high) change nothing the interface defines at the pins. The final partition is one survivor above the
  85% bar, and a mutant proof that is limited in processor time can go undecided on a busy machine.
- In the base, the lane to pipe 6 still lies 2.6 ps above the top's worst path, and the two revisions'
  lanes to pipes 4 to 7 differ by 58 to 84 ps, from the sizing and spacing of repair's repeaters
  (record l01). The ECO repairs with a 40 ps margin on sign-off's own parasitics, and the base ends at
  +36.1 ps once the wires of its new cells are extracted (+36.6 ps in sign-off).

## Targets and measured results

| target | required | base | final |
| --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0 | setup +53.4 ps, hold +6.6 ps (FF), every mode and corner (s09) | setup +61.0 ps, hold +8.9 ps (FF), every mode and corner (s11) |
| core clock at SS, top | 1.111 ns, slack >= 0 | setup +36.6 ps, hold +10.1 ps (FF), every mode and corner (s10) | setup +47.2 ps, hold +10.1 ps (FF), every mode and corner (s12) |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner (s10) | met in every mode and corner (s12) |
| flat timing across the hierarchy | slack >= 0 | setup +29.5 ps SS, hold +4.8 ps FF (own check, s10 layouts) | setup +45.0 ps SS, hold +8.0 ps FF (own check, s12 layouts) |
| SLVT share | at most 32% of cells | 1.6% partition, 22.7% top's own, 6.5% whole (own check, s10 layouts) | 1.9% partition, 23.1% top's own, 6.3% whole (own check, s12 layouts) |
| partition outline | about 2:1, 52% for the final | 151.2 x 76.68 um, 48.2% (own check, s09 layout) | same outline, 51.5% (own check, s11 layout) |
| outline, pins and macros of the final | as in base | | match at both levels (own check `compare-def`, s11 and s12 layouts) |
| channels between partitions | at most 12 um | 11.88 um (own check) | 11.88 um (own check) |
| static IR drop, partition | 0.8% of the 3% | 0.38% VDD, 0.48% VSS (s09) | 0.35% VDD, 0.42% VSS (s11) |
| static IR drop, top | 2.2% of the 3% | 1.69% VDD, 1.60% VSS in sign-off (s10); 0.37% in the own check | 1.56% VDD, 1.48% VSS in sign-off (s12); 0.31% in the own check |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 (s09, s10) | 8.000 and 8.000 (s11, s12) |
| decision latency | at most 7 cycles | 6 (s09, s10) | 6 (s11, s12) |
| occupancy lag | at most 5 cycles | 5 (s09, s10) | 5 (s11, s12) |
| partition size | about 22,000 cells; final about 8% more | 19,959 after synthesis (s09) | 22,226 after synthesis (s11), +11.4% |
| top size | about 14,000 cells of its own | 26,437 after synthesis (s10) | 26,728 after synthesis (s12) |
| coverage | 90% lines and branches | partition 100/100, top 98.9/97.3 (s09, s10) | partition 100/100, top 99.0/97.5 (s11, s12) |
| mutants | 85% all, 70% control | partition 90/100, top 93.3/100 (s09, s10) | partition 86.7/100, top 96.7/100 (s11, s12) |
| scan | full scan, 4 chains a partition | every chain of the six shifts intact (own check, s10 layouts) | every chain of the six shifts intact (own check, s12 layouts) |
| power | estimate 50 to 80 mW a partition | 42.0 mW a partition, 353.7 mW in all (s09, s10) | 38.8 mW a partition, 325.7 mW in all, on a workload that marks packets (s11, s12) |
| whole sign-off | SIGNOFF PASS at both levels | PASS and PASS (s09, s10) | PASS and PASS (s11, s12) |

The cost of the final revision against the base is in `doc/final_cost.rst`.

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
