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

The routed top of the final revision (run s32), whole die without its supply grid: the eight partitions
in one column with pipe 0 at the north, the channels between them, the credit tracker and skid buffers
in the north band, the AHB-Lite slave in the south band and the east spine with the occupancy hub and
register block at mid-height. The vertical wires over the partitions are the top's M7. The picture is
drawn by `make final-images-routed`.

## Status

**Current design** is that of commit `aae93e8`; the commits after it change only records, documents
and the pending list. The last `make signoff` ran on a clean clone of `a37194b`, with an empty build
folder and an empty HOME, and built both levels of the base and the final and the metal revision's top
from the RTL to GDS in 178 minutes. It gave SIGNOFF PASS for the base partition (s34), the base top
(s35), the final partition (s36), the final top (s37) and the metal revision's top (s38), and every
figure that the same design gave in s29 to s33 came out again. Every own check of the base and the
final passed. The metal revision's `equivalence-top` failed, and the run ended with exit 2 (record s34
to s38). Figures below name s29 to s33, which s34 to s38 repeat; `runs/` holds a record of each run,
`runs/signoff.csv` the figures that s29 to s33 recorded, and `runs/signoff_release_1_2.csv`,
`runs/signoff_release_1_2_s18_s22.csv`, `runs/signoff_release_1_1.csv` and
`runs/signoff_release_1_0.csv` those of the earlier runs.

- **The base and the final revision are signed off** at both levels (s34 to s37, as in s29 to s32).
- **The metal revision's top is not signed off.** Its sign-off run passes (s38), but the strict run of
  its own check `equivalence-top`, which proves the synthesized top against the RTL register by
  register, ends INCONCLUSIVE with three registers on each side left without a partner. This is the
  one row in `signoff/pending` (`metal1-equivalence-top`). The run with free registers proves all
  3,008 points, and the routed top equals the synthesized one register by register (10,472 points).
  Three different attempts at the strict run gave no answer (record s34 to s38).
- CI (`.ci/run`, 27 steps) passed on a clean clone of `25085ef` with an empty HOME in 21.8 minutes,
  alone on the machine. CI does not run the metal revision's equivalence.
- The locked limits hold the partition's reference model, both levels' limits and the register-file
  model (sign-off's `lock` check passes). The testbench, the top's model and the final revision's bench
  patch carry the reset repairs' tests. The metal revision's RTL, model and bench changes are a patch of
  their own in `eco/metal1`.
- **Resets.** A core reset clears every core-domain block of the top (credit tracker, occupancy hub,
  register block) at the same edge as the partitions. `+test=core_reset` checks that a one-edge core
  reset right after an admitted arrival leaves `SHARED_USED`, `PIPE_USED[5]` and `SHARED_FREE` at 0, 0
  and 0x200000, and that a core reset swept over reads of `ID` ends a read with ERROR only where the
  slave could see the reset flag. The AHB slave's held request fields change only at the edge that
  raises the request, and the register block's response only before it raises the acknowledge.
- **Metal revision.** `metal1` reads 0x564F5102 from `ID`, and completes a read of an unmapped offset of
  the top window with OKAY and zero. A scripted stage on the final's routed top rewires 21 spares and
  routes the 44 changed nets again (`doc/metal1_change.rst`). The metal-only check finds every one of
  the 247,166 components of the final in place, with the same master, orientation and status (s33
  layout). The stage as it ran on release 1.2's layout, with the reset terms that the response
  registers then needed, is kept outside the build and CI as `eco/metal1/release_1_2_metal1.tcl`; it
  runs at commit `a7ff64e`, where it is `flow/top/metal1.tcl` (`make metal1-gds-eco-top`).
- **Flat timing** passes on all three revisions (own check: setup at SS +41.9, +39.6 and +39.6 ps for
  base, final and metal1, hold at FF +7.8, +8.4 and +8.4 ps).
- Both revisions keep the frozen outlines: partition die 151.2 x 76.68 um, top die 204.12 x 766.26 um. The
  DEF comparison script shows that the final's outlines, pins and macro placements match the base's at
  both levels.

Still open or not checked:

- The metal revision's synthesized top is not proved against its RTL register by register: the
  strict run gives no answer (above). The same design passed it in s33, on an earlier machine, and what
  differed there was not found. Changing only the `ID` constant in the final's RTL also leaves the
  final's strict run without an answer, so the check can fail again on any later change of the top.
- The base partition's hold at FF is +5.6 ps (s29, as in s24), on a scan input into the first flop of a
  chain; it is met, and the thinnest hold of the five runs. Its setup is +52.8 ps, above the +40 ps
  target.
- The final partition's utilization is 51.9% (51.90%) of the 52% bound with the spares counted (own check
  and s31). A larger final drop would have to give up spares.
- The top's synthesized cell count is 26,702 (base, s30) and 26,929 (final, s32), against the planned
  14,000 of its own logic. It moves with the partition's timing views, which the top's synthesis reads.
  The spares are not in the synthesized netlist.
- The metal revision's fix used the spares nearest the changed registers and was not compared with
  another choice.
- Flat timing and sign-off give output ports different budgets, because the flat check's budgets follow
  the mean clock arrival of the registers that it reads, where sign-off reads the partitions as timing
  views (record s18 to s22). The outputs now have 76 ps or more in the flat check (record f06).
- CI took 21.8 minutes on a clean clone of `25085ef` (1,310 s, alone on a 15-core machine), just over
  the aim of about 20 minutes. Its longest steps are the tops' function checks (base 602 s, final
  749 s, metal1 707 s, each on four cores), mostly mutants.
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
- Mutants that survive are listed in record s29 to s33. In each partition: an inverted reset bit of
  `decision`, a clock gate's scan enable held at 0, and the write strobe of coalescing entry 16 held at
  0; both partitions catch 27 of 30 (s29, s31). In each top: an inverted reset bit of pipe 0's
  `u_schedule.take_p2`, and the AHB slave's load enable with `state == DATA` held at 1, which reloads
  the held request fields from unchanged registers while the request is low and would show only with
  wire delays; the tops catch 28 of 30 (s30, s32, s33).
- The held request fields' rule (a fabric reset while the register block may still capture them) is
  not exercised by any simulation, since the bench runs without wire delays. It rests on the slave's
  structure and the crossing reason in the top's sign-off configurations.

## Targets and measured results

| target | required | base | final | metal1 (top) |
| --- | --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0; +40 ps targeted | setup +52.8 ps, hold +5.6 ps (FF), every mode and corner (s29) | setup +60.5 ps, hold +7.8 ps (FF), every mode and corner (s31) | the final's partition (s31) |
| core clock at SS, top | 1.111 ns, slack >= 0; +30 ps targeted | setup +41.8 ps, hold +9.9 ps (FF), every mode and corner (s30) | setup +39.6 ps, hold +10.2 ps (FF), every mode and corner (s32) | setup +39.6 ps, hold +10.2 ps (FF), every mode and corner (s33) |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner (s30) | met in every mode and corner (s32) | met in every mode and corner (s33) |
| flat timing across the hierarchy | slack >= 0 | setup +41.9 ps SS, hold +7.8 ps FF, shift mode met (own check, s30 layouts) | setup +39.6 ps SS, hold +8.4 ps FF, shift mode met (own check, s32 layouts) | setup +39.6 ps SS, hold +8.4 ps FF, shift mode met (own check, s33 layouts) |
| SLVT share | at most 32% of cells | 1.7% partition, 20.0% top's own, 5.9% whole (own check, s30 layouts) | 1.5% partition, 18.1% top's own, 5.1% whole (own check, s32 layouts) | 1.5% partition, 18.1% top's own, 5.1% whole (own check, s33 layouts) |
| partition outline | about 2:1, 52% for the final | 151.2 x 76.68 um, 48.7% with spares (own check, s29 layout) | same outline, 51.9% with spares (own check, s31 layout) | the final's |
| outline, pins and macros of the final | as in base | | match at both levels (own check `compare-def`, s31 and s32 layouts) | match (own check, s33 layout) |
| metal-only change | no cell added, removed, moved or resized | | | 247,166 components unchanged, 44 nets reconnected, 9 rerouted (own check, s32 and s33 layouts) |
| channels between partitions | at most 12 um | 11.88 um (own check) | 11.88 um (own check) | 11.88 um |
| static IR drop, partition | 0.8% of the 3% | 0.38% VDD, 0.48% VSS (s29) | 0.34% VDD, 0.42% VSS (s31) | the final's (s31) |
| static IR drop, top | 2.2% of the 3% | 1.69% in sign-off (s30); 0.369% in the own check | 1.56% in sign-off (s32); 0.340% in the own check | 1.56% in sign-off (s33); 0.340% in the own check |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 (s29, s30) | 8.000 and 8.000 (s31, s32) | 8.000 and 8.000 (s33) |
| decision latency | at most 7 cycles | 6 (s29, s30) | 6 (s31, s32) | 6 (s33) |
| occupancy lag | at most 5 cycles | 5 (s29, s30) | 5 (s31, s32) | 5 (s33) |
| partition size | about 22,000 cells; final about 8% more | 19,959 after synthesis (s29) | 22,226 after synthesis (s31), +11.4% | the final's |
| top size | about 14,000 cells of its own | 26,702 after synthesis (s30) | 26,929 after synthesis (s32) | 26,752 after synthesis of the metal1 RTL (s33); the layout keeps the final's cells |
| spare cells | by the plan | 440 a partition, 1,940 in the top (own check) | 440 a partition, 1,940 in the top (own check) | 21 of the top's used |
| coverage | 90% lines and branches | partition 100/100, top 98.9/97.3 (s29, s30) | partition 100/100, top 99.0/97.5 (s31, s32) | top 99.3/97.9 (s33) |
| mutants | 85% all, 70% control | partition 90.0/100, top 93.3/100 (s29, s30) | partition 90.0/100, top 93.3/100 (s31, s32) | top 93.3/100 (s33) |
| scan | full scan, 4 chains a partition | every chain of the six shifts intact (own check, s30 layouts) | every chain of the six shifts intact (own check, s32 layouts) | every chain of the six shifts intact (own check, s33 layouts) |
| power | estimate 50 to 80 mW a partition | 42.0 mW a partition, 353.7 mW in all (s29, s30) | 38.9 mW a partition, 325.7 mW in all, on a workload that marks packets (s31, s32) | 325.7 mW in all (s33) |
| whole sign-off | SIGNOFF PASS at both levels | PASS and PASS (s29, s30) | PASS and PASS (s31, s32) | PASS (s33) |
| own checks | every one passes | all pass (s34, s35 layouts) | all pass (s36, s37 layouts) | all but `equivalence-top`, whose strict run gives no answer (s38 build) |

The cost of the final revision against the base is in `doc/final_cost.rst` (release 1.1's runs), and
the metal revision's change in `doc/metal1_change.rst`.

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
