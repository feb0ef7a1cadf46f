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

The routed top of the final revision (run s27), whole die without its supply grid: the eight partitions
in one column with pipe 0 at the north, the channels between them, the credit tracker and skid buffers
in the north band, the AHB-Lite slave in the south band and the east spine with the occupancy hub and
register block at mid-height. The vertical wires over the partitions are the top's M7. The picture is
drawn by `make final-images-routed`.

## Status

**Release 1.2** is commit `a7ff64e`. It adds spare cells to both levels and a first metal-only change of
the final top, the revision `metal1`. One `make signoff` on a clean clone of that commit, with an empty
build folder and an empty HOME, built both levels of the base and the final and the metal revision's top
from the RTL to GDS in 299 minutes, and gave SIGNOFF PASS for the base partition (s24), the base top
(s25), the final partition (s26), the final top (s27) and the metal revision's top (s28). Every own check
of the three revisions passed, the final's DEF comparison with the base, the metal-only comparison and
the metal revision's equivalence included, the lock check passed in each run, and the run ended with
exit 0 (record s23 to s28). A first start, before `a7ff64e`, stopped at the base partition's sign-off
(s23), whose netlist reader rejected the name of the new chain output net. The commits after `a7ff64e`
change only records and documents. Figures name the run that made them; `runs/` holds a record of each,
`runs/signoff.csv` the figures that s24 to s28 recorded, and `runs/signoff_release_1_2_s18_s22.csv`,
`runs/signoff_release_1_1.csv` and `runs/signoff_release_1_0.csv` those of the earlier runs.

- **Both revisions and the metal revision's top are signed off** (s24 to s28), and nothing stands in
  `signoff/pending`. CI (`.ci/run`, 27 steps) passed twice on a clean clone of `4545fdc`, whose later
  commits change only records and documents, with an empty HOME: in 40.8 minutes beside the release run
  on the same cores, and in 31.8 minutes alone.
- The testbench, the model and the final revision's bench patch are locked as released in 1.0 (sign-off's
  `lock` check passes). The metal revision's RTL, model and bench changes are a patch of their own in
  `eco/metal1`.
- **Spare cells.** Clusters of 20 cells (inverters, buffers, NAND2, NOR2, AOI and OAI, AO22, XOR2, tie
  cells and a flop) are placed and fixed before placement, every input on its cluster's tie cell: 22
  clusters (440 cells, 35.6 um2) in each partition, so that every row site lies within 20 um of one (42 um
  in the macro channels), and 97 clusters (1,940 cells, 156.9 um2) over every row of the top's own logic.
  Their leakage in sign-off's power runs is 0.25 uW a partition and 1.09 uW in the top, 3.1 uW in all
  (s26, s27). The plan is in the specification, section Spare cells, and record e01.
- **Metal revision.** `metal1` reads 0x564F5102 from `ID`, and completes a read of an unmapped offset of
  the top window with OKAY and zero. A scripted stage on the final's routed top rewires 22 of the spares
  and routes the 46 changed nets again (`doc/metal1_change.rst`, record m01). The metal-only check
  finds every one of the 245,838 components of the final in place, with the same master,
  orientation and status, and the die, rows, pins, macros and fill unchanged (s28 layout). The top's worst setup path moves from an occupancy-hub adder at +39.0 ps (s27) to
  the register bus to pipe 0 at +38.6 ps (s28), whose address registers also feed the new decode.
- **Flat timing.** The third attempt at the flat-timing miss of the first release run (record f06) is in
  this release: each partition chain's last flop drives its port through a buffer of its own, and the
  top's repair on the routed database takes hold buffers off output nets while their hold slack keeps
  40 ps. The flat check across the hierarchy now passes on all three revisions (own check: setup at SS
  +31.7, +39.8 and +38.4 ps for base, final and metal1).
- **Worst paths of the tops.** Release 1.1's worst base path ran from the credit tracker's read balance
  to the register block's response register; record l01 says so, where it runs and what limits it, and
  why the lane to pipe 3 lost margin to the skid strip. In this release both tops' worst paths are
  occupancy-hub adders fed by a pipe's occupancy port (s25, s27). The flow's extraction reads the via
  resistances from the platform's RC settings at run time.
- Both revisions keep the frozen outlines: partition die 151.2 x 76.68 um, top die 204.12 x 766.26 um. The
  DEF comparison script shows that the final's outlines, pins and macro placements match the base's at
  both levels.

Still open or not checked:

- The base partition's hold at FF is +5.6 ps (s24), on a scan input into the first flop of a chain; it is
  met, and the thinnest hold of the five runs. Its setup fell from +78.8 ps (s18) to +52.8 ps (s24) with
  the new placement that the chain output buffers brought, and stays above the +40 ps target.
- The final partition's utilization is 51.9% (51.90%) of the 52% bound with the spares counted (own check
  and s26). A larger final drop would have to give up spares.
- The top's synthesized cell count is 27,278 (base, s25) and 26,736 (final, s27), against the planned
  14,000 of its own logic, and moved from release 1.1's 26,437 and 26,728 because the top's synthesis
  reads the partition's timing views, which changed with its layout. The spares are not in the
  synthesized netlist.
- The metal revision's fix used the spares nearest the changed registers and was not compared with
  another choice.
- Flat timing and sign-off give output ports different budgets, because the flat check's budgets follow
  the mean clock arrival of the registers that it reads, where sign-off reads the partitions as timing
  views (record s18 to s22). The outputs now have 76 ps or more in the flat check (record f06).
- CI takes 31.8 minutes on the machine that ran release 1.2, over the aim of about 20 minutes. Its
  longest steps are the tops' function checks (base 813 s, final 979 s, metal1 1,093 s, each on four
  cores).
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
- Mutants that survive are listed in record s23 to s28: in each partition, an inverted reset bit of two
  pipeline registers, a clock gate's scan enable held at 0, and the write strobe of coalescing entry 16
  held at 0, which the testbench, locked as released, does not detect. Both partitions catch 26 of 30
  (86.7%), one above the 85% bar (s24, s26).

## Targets and measured results

| target | required | base | final | metal1 (top) |
| --- | --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0; +40 ps targeted | setup +52.8 ps, hold +5.6 ps (FF), every mode and corner (s24) | setup +60.5 ps, hold +7.8 ps (FF), every mode and corner (s26) | the final's partition (s26) |
| core clock at SS, top | 1.111 ns, slack >= 0; +30 ps targeted | setup +41.3 ps, hold +10.0 ps (FF), every mode and corner (s25) | setup +39.0 ps, hold +10.2 ps (FF), every mode and corner (s27) | setup +38.6 ps, hold +10.2 ps (FF), every mode and corner (s28) |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner (s25) | met in every mode and corner (s27) | met in every mode and corner (s28) |
| flat timing across the hierarchy | slack >= 0 | setup +31.7 ps SS, hold +6.6 ps FF, shift mode met (own check, s25 layouts) | setup +39.8 ps SS, hold +8.4 ps FF, shift mode met (own check, s27 layouts) | setup +38.4 ps SS, hold +8.4 ps FF, shift mode met (own check, s28 layouts) |
| SLVT share | at most 32% of cells | 1.7% partition, 23.6% top's own, 6.8% whole (own check, s25 layouts) | 1.5% partition, 20.5% top's own, 5.5% whole (own check, s27 layouts) | 1.5% partition, 20.5% top's own, 5.5% whole (own check, s28 layouts) |
| partition outline | about 2:1, 52% for the final | 151.2 x 76.68 um, 48.7% with spares (own check, s24 layout) | same outline, 51.9% with spares (own check; 51.90% in s26) | the final's |
| outline, pins and macros of the final | as in base | | match at both levels (own check `compare-def`, s26 and s27 layouts) | match (own check, s28 layout) |
| metal-only change | no cell added, removed, moved or resized | | | 245,838 components unchanged, 46 nets reconnected, 30 rerouted (own check, s27 and s28 layouts) |
| channels between partitions | at most 12 um | 11.88 um (own check) | 11.88 um (own check) | 11.88 um |
| static IR drop, partition | 0.8% of the 3% | 0.38% VDD, 0.48% VSS (s24) | 0.34% VDD, 0.42% VSS (s26) | the final's (s26) |
| static IR drop, top | 2.2% of the 3% | 1.69% VDD, 1.60% VSS in sign-off (s25); 0.375% in the own check | 1.56% VDD, 1.48% VSS in sign-off (s27); 0.354% in the own check | 1.56% VDD, 1.48% VSS in sign-off (s28); 0.354% in the own check |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 (s24, s25) | 8.000 and 8.000 (s26, s27) | 8.000 and 8.000 (s28) |
| decision latency | at most 7 cycles | 6 (s24, s25) | 6 (s26, s27) | 6 (s28) |
| occupancy lag | at most 5 cycles | 5 (s24, s25) | 5 (s26, s27) | 5 (s28) |
| partition size | about 22,000 cells; final about 8% more | 19,959 after synthesis (s24) | 22,226 after synthesis (s26), +11.4% | the final's |
| top size | about 14,000 cells of its own | 27,278 after synthesis (s25) | 26,736 after synthesis (s27) | 27,156 after synthesis of the metal1 RTL (s28); the layout keeps the final's cells |
| spare cells | by the plan | 440 a partition, 1,940 in the top (own check) | 440 a partition, 1,940 in the top (own check) | 22 of the top's used |
| coverage | 90% lines and branches | partition 100/100, top 98.9/97.3 (s24, s25) | partition 100/100, top 99.0/97.5 (s26, s27) | top 99.3/98.0 (s28) |
| mutants | 85% all, 70% control | partition 86.7/100, top 93.3/100 (s24, s25) | partition 86.7/100, top 96.7/100 (s26, s27) | top 96.7/100 (s28) |
| scan | full scan, 4 chains a partition | every chain of the six shifts intact (own check, s25 layouts) | every chain of the six shifts intact (own check, s27 layouts) | every chain of the six shifts intact (own check, s28 layouts) |
| power | estimate 50 to 80 mW a partition | 42.0 mW a partition, 353.8 mW in all (s24, s25) | 38.9 mW a partition, 326.0 mW in all, on a workload that marks packets (s26, s27) | 326.0 mW in all (s28) |
| whole sign-off | SIGNOFF PASS at both levels | PASS and PASS (s24, s25) | PASS and PASS (s26, s27) | PASS (s28) |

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
