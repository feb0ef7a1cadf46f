# Ouray-VOQ

Ouray-VOQ is the ingress admission engine of a deep-buffer line-card switch ASIC.
Each of eight ingress pipes owns 512 virtual output queues (64 fabric destinations
x 8 traffic classes) and, every core cycle, admits or drops one arrival against a
dynamic threshold of the free shared buffer and applies one departure. One
hardened partition, `voq_partition`, serves each pipe and is placed eight times
under the top level `voq_top`, which holds the fabric credit tracker, the shared
occupancy counters and an AHB-Lite register slave. The target is ASAP7 at 900 MHz
(1.111 ns at SS, 0.63 V, 100 C).

![Placed partition: six register files on the south edge, logic to the north](doc/images/voq_partition_placed.png)

The placed partition (run p11): the two age files at the west, the four counter
banks as two facing pairs in the middle, the arrival pins on the west edge, the
decision pins on the east edge and every other pin on the north edge.

## Status

**Release 1.0** is commit `cd93783`. Its sign-off runs were made at the commits named below; the commits
between them and the release change only records, documents and the make target that chains both
revisions' sign-off. Figures name the run that made them;
`runs/` holds a record of each, and `runs/signoff.csv` the figures that the sign-off runs recorded.

- **Base revision: signed off at both levels.** One `make signoff` on a clean clone of commit `c064210`
  built both levels from the RTL to GDS, gave SIGNOFF PASS for the partition (s05) and for the top (s06),
  and passed every own check on the routed netlists. Two flow scripts changed after it (the repair hook
  after the tree and the top's ECO); the base was built again with them and its routed DEFs are byte for
  byte those of s05 and s06.
- **Final revision (ECN marking and early drop): signed off at both levels.** At commit `b96f81b`, in the
  working checkout and on the layouts built there, the whole sign-off runs of the partition (s07) and the
  top (s08) gave SIGNOFF PASS, and every own check passed on the routed netlists, the DEF comparison with
  the base included. These runs were not made from a clean clone, and no single `make signoff` has yet
  built and signed off both revisions in one run.
- The RTL is frozen at commit `113e28e` (record r01). One change followed, for the AHB-Lite reset rule
  (finding R13, record r02): the slave now shows HREADYOUT high in reset and serves an access in the first
  cycle after it. The final revision is a patch on a copy of that RTL (`eco/final`).
- Both revisions have the frozen outlines: partition die 151.2 x 76.68 um, top die 204.12 x 766.26 um.
  The DEF comparison script shows that the final's outlines, pins and macro placements match the base's
  at both levels.
- The top's grid was sized from its current in this release (run t12), and sign-off's own drop check now
  passes, so nothing stands in `signoff/pending`.

Still open or not checked: the register files have a typical view only, so timing through them is
derated by 10% and their power rests on their Liberty clock energy plus the specification's 3 mW; power
and drop figures are estimates for that reason. The mutant survivors listed in the run records (reset
values that the first edge overwrites, an in-flight flag that only adds a read, and a clock gate's test
enable, which acts only with `scan_en` high) change nothing the interface defines at the pins.

## Targets and measured results

| target | required | base | final |
| --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0 | setup +53.4 ps, hold +6.6 ps (FF), every mode and corner (s05) | setup +61.0 ps, hold +8.9 ps (FF), every mode and corner (s07) |
| core clock at SS, top | 1.111 ns, slack >= 0 | setup +40.5 ps, hold +10.1 ps (FF), every mode and corner (s06) | setup +12.3 ps, hold +7.0 ps (FF), every mode and corner (s08) |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner (s06) | met in every mode and corner (s08) |
| flat timing across the hierarchy | slack >= 0 | setup +24.6 ps SS, hold +7.0 ps FF (own check, s06 layouts) | setup +25.5 ps SS, hold +8.0 ps FF (own check, s08 layouts) |
| SLVT share | at most 32% of cells | 1.6% partition, 19.1% top's own, 5.6% whole (own check) | 1.9% partition, 18.3% top's own, 5.3% whole (own check) |
| partition outline | about 2:1, 52% for the final | 151.2 x 76.68 um, 48.2% (own check) | same outline, 51.5% (own check) |
| outline, pins and macros of the final | as in base | | match at both levels (own check `compare-def`) |
| channels between partitions | at most 12 um | 11.88 um (own check) | 11.88 um (own check) |
| static IR drop, partition | 0.8% of the 3% | 0.38% VDD, 0.48% VSS (s05) | 0.35% VDD, 0.42% VSS (s07) |
| static IR drop, top | 2.2% of the 3% | 1.69% VDD, 1.60% VSS in sign-off (s06); 0.43% and 0.48% in the own check | 1.56% VDD, 1.48% VSS in sign-off; 0.35% and 0.39% in the own check (s08) |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 (s05, s06) | 8.000 and 8.000 (s07, s08) |
| decision latency | at most 7 cycles | 6 (s05, s06) | 6 (s07, s08) |
| occupancy lag | at most 5 cycles | 5 (s05, s06) | 5 (s07, s08) |
| partition size | about 22,000 cells; final about 8% more | 19,959 after synthesis (s05) | 22,226 after synthesis (s07), +11.4% |
| top size | about 14,000 cells of its own | 26,437 after synthesis (s06) | 26,728 after synthesis (s08) |
| coverage | 90% lines and branches | partition 100/100, top 98.9/97.3 (s05, s06) | partition 100/100, top 99.0/97.5 (s07, s08) |
| mutants | 85% all, 70% control | partition 90/100, top 93.3/100 (s05, s06) | partition 86.7/100, top 96.7/100 (s07, s08) |
| scan | full scan, 4 chains a partition | every chain of the six shifts intact (own check) | every chain of the six shifts intact (own check) |
| power | estimate 50 to 80 mW a partition | 42.0 mW a partition, 353.7 mW in all (s05, s06) | 38.8 mW a partition, 326.0 mW in all, on a workload that marks packets (s07, s08) |
| whole sign-off | SIGNOFF PASS at both levels | PASS and PASS (s05, s06) | PASS and PASS (s07, s08) |

The cost of the final revision against the base is in `doc/final_cost.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels of both revisions, synthesis and layout of both levels of the
base and of the final partition through placement, the equivalence check of each
placed partition against its RTL, the sign-off command's early check of the placed
layouts, the floorplan checks with their tests on wrong inputs, and the DEF
comparison's test, and ends with a pass and fail count.

Every target builds the base revision; `make final-TARGET` builds the same target
for the final revision, from a copy of the RTL, model and bench with the patches in
`eco/final` applied (`make final-source`).

| target | what it builds |
| --- | --- |
| `make ci` | everything CI runs, with a pass and fail count |
| `make place-partition`, `make place-top` | synthesis through detailed placement |
| `make equivalence-partition` | the placed partition netlist against the RTL |
| `make check-floorplan`, `make check-top-floorplan` | floorplan, scan and layer targets on the placed layouts |
| `make gds-partition`, `make gds-eco-top` | clock tree, routing, the top's ECO and the GDS of each level |
| `make power-sources` | the feed points of both IR-drop checks, written into the sign-off configurations |
| `make own-checks-routed` | scan shift, reset from X, SLVT share, flat timing, floorplan targets, the top's IR drop and, for the final, the DEF comparison with the base, on the routed layouts |
| `make signoff` | both levels of both revisions to GDS, a whole sign-off run of each, and the own checks on the routed netlists (`make final-signoff` runs the final alone) |
| `make handoff`, `make final-handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and timing reports of both levels in `build/handoff/base` and `build/handoff/final` |
| `make images` | the layout pictures |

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
| `doc/` | specification, interface, design review, integration notes, the final revision's cost |
| `rtl/` | Verilog of the partition, the top and the wrappers (base revision) |
| `eco/final/` | the final revision's patches to the RTL, the model and the bench |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/`, `scripts/` | layout flow, tool layer, checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the checks are seen to fail on |
