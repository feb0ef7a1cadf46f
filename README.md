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

Figures come from the runs named beside them, made on commit `9033943` or earlier;
`runs/` holds a record of each.

- **RTL freeze:** the base revision's RTL is frozen at commit `113e28e` (record
  r01). The frozen outlines are: partition die 151.2 x 76.68 um (core 149.04 x
  74.52 um, 48.2% used in the base, sized for the final revision's 52%); top die
  204.12 x 766.26 um (core 201.96 x 764.10 um).
- **Signed off:** the partition `voq_partition`, base revision: a whole
  `signoff run` gives SIGNOFF PASS (run s03).
- **Top, base revision:** a whole `signoff run` passes every check but the
  static IR drop (run s04). That check injects each partition's current at the
  partition's centre line and reads 5.8% against the top's 2.2%; it is listed in
  `signoff/pending` as a fault of the command, and the own check `top-ir`, with
  each partition's current spread over its via stacks, stands in (2.00% VDD and
  1.37% VSS, under pipe 7). The top is therefore **not signed off**, and neither
  is the block as a whole.
- **Closed:** specification, interface and design review; the reference model
  and the self-checking testbench (12 runs); both levels routed with no router
  markers and streamed to GDS (runs p11, t11); flat timing across the hierarchy,
  scan shift through all six chains, reset from X, SLVT share and the floorplan
  targets on the routed layouts.
- **Open:** the final revision (ECN and early drop) is not started.

The locked planned sizes (44,000 cells for the partition, 28,000 for the top) are
twice the requirements' estimates of 22,000 and 14,000. The specification records
the measured sizes and corrects its planned sizes to 20,000 and 26,000; the locked
files are kept as they are, and `signoff/pending` lists the difference.

## Targets and measured results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0 | setup +53.4 ps, hold +6.6 ps (FF), every mode and corner, extracted | s03 |
| core clock at SS, top | 1.111 ns, slack >= 0 | setup +18.5 ps, hold +10.0 ps (FF), every mode and corner, extracted | s04 |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | met in every mode and corner | s04 |
| flat timing across the hierarchy | slack >= 0 | setup +29.0 ps SS, hold +6.5 ps FF, both modes | own check on p11/t11 (f02) |
| modes | func and shift | both constrained and timed | s03, s04 |
| SLVT share | at most 32% of cells | 1.6% partition, 20.5% top's own cells, 5.9% whole design | own check on p11/t11 |
| partition outline | about 2:1, 52% for the final | die 151.2 x 76.68 um, 48.2% base | s03 |
| channels between partitions | at most 12 um | 11.88 um | own check on t11 |
| static IR drop, partition | 0.8% of the 3% | 0.74%, fed at the top's 196 via stacks of each rail | s03 |
| static IR drop, top | 2.2% of the 3% | sign-off 5.8% (partition current at its centre line, see Status); own check 2.00% VDD, 1.37% VSS | s04, own check |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 | s03, s04 (bench `+test=workload`) |
| decision latency | at most 7 cycles | 6 | s03, s04 (bench) |
| occupancy lag | at most 5 cycles | 5 | s03, s04 (bench `+test=lag`) |
| partition size | about 22,000 cells | 19,959 after synthesis | s03 |
| top size | about 14,000 cells of its own | 26,551 after synthesis | s04 |
| coverage | 90% lines and branches | partition 100% and 100%, top 98.4% and 96.9% | s03, s04, CI |
| mutants | 85% all, 70% control | partition 90% and 100%, top 93.3% and 95% | s03, s04, CI |
| scan | full scan, 4 chains a partition | 4 chains of 1,026 to 1,027 flops; 6 top chains; every chain shifts intact | own check on p11/t11 |
| partition power | estimate 50 to 80 mW | 42.0 mW on the workload | s03 |
| whole sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on the IR drop alone | s03, s04 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and layout of both levels through placement, the
equivalence check of the placed partition against the RTL, the sign-off command's
early check of both placed layouts, and the floorplan checks with their tests on
wrong inputs, and ends with a pass and fail count. It took about 14 minutes on
this machine.

| target | what it builds |
| --- | --- |
| `make ci` | everything CI runs, with a pass and fail count |
| `make place-partition`, `make place-top` | synthesis through detailed placement |
| `make equivalence-partition` | the placed partition netlist against the RTL |
| `make check-floorplan`, `make check-top-floorplan` | floorplan, scan and layer targets on the placed layouts |
| `make views-partition` | the partition's LEF and timing views for the top |
| `make own-checks` | scan shift, reset from X, SLVT share, flat timing, the floorplan targets and the top's IR drop |
| `make gds-partition`, `make gds-eco-top` | clock tree, routing, the top's ECO and the GDS of each level |
| `make power-sources` | the feed points of both IR-drop checks, written into the sign-off configurations |
| `make images` | the layout pictures |
| `make signoff` | both levels to GDS, a whole sign-off run of each, and the own checks on the routed netlists |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/base` |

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
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog of the partition, the top and the wrappers |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/`, `scripts/` | layout flow, tool layer, checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the checks are seen to fail on |
