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

The placed partition (run p08): the two age files at the west, the four counter
banks as two facing pairs in the middle, the arrival pins on the west edge, the
decision pins on the east edge and every other pin on the north edge.

## Status

Figures come from the runs named beside them, made on commit `068504e` or
earlier; `runs/` holds a record of each.

- **Signed off:** the partition `voq_partition`, base revision: a whole
  `signoff run` gives SIGNOFF PASS (run s01).
- **Closed:** specification, interface and design review; the base RTL at full
  size; the reference model and the self-checking testbench (12 runs); both levels
  synthesized, placed, clock-tree built, routed without router markers and
  streamed to GDS; the top meets setup and hold at SS and FF after extraction (run
  t09); the own scan-shift, reset-from-X and SLVT checks on the routed netlists.
- **Open:** the top's whole sign-off run (run s02) fails where the partition's RTL
  lacks the scan ports that its layout adds (macros, gate simulation, power, IR
  drop, equivalence of the partitions' inputs) and on 96 top ports without a
  buffer; flat timing across the hierarchy misses hold at FF by 9.6 ps on the skid
  buffers' input ports. Each miss stands in `signoff/pending`. RTL freeze
  is not declared, and the final revision (ECN and early drop) is not started.
- **Not signed off** at the top level, so the block as a whole is not signed off.

The locked planned sizes (44,000 cells for the partition, 28,000 for the top) are
twice the requirements' estimates of 22,000 and 14,000. The specification records
the measured sizes and corrects its planned sizes to 20,000 and 26,000; the locked
files are kept as they are, and `signoff/pending` lists the difference.

## Targets and measured results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS, partition | 1.111 ns, slack >= 0 | setup +64.8 ps, hold +8.4 ps, every mode and corner, extracted | s01 |
| core clock at SS, top | 1.111 ns, slack >= 0 | setup and hold met in every mode and corner, sign-off's own extraction (flow: +19.3 ps setup SS, +10.4 ps hold FF) | s02, t09 |
| fabric clock | 2.0 ns, 60 ps setup uncertainty | constrained; met in the top's report | t09 |
| flat timing across the hierarchy | slack >= 0 | setup +20.5 ps SS; hold -9.6 ps FF (open) | own check on t09/p10 |
| modes | func and shift | both constrained and timed | s01, t09 |
| SLVT share | at most 32% of cells | 1.4% partition, 18.8% top's own cells, 5.3% whole design | own check on p10/t09 |
| partition outline | about 2:1, 52% for the final | die 151.2 x 76.68 um, 48.1% base | s01 |
| channels between partitions | at most 12 um | 11.88 um | t05, top floorplan check |
| static IR drop, partition | 0.8% of the 3% | 0.74%, fed at the top's 196 via stacks of each rail | s01 |
| static IR drop, top | 2.2% of the 3% | not measured: the power run does not build (see Status) | s02 |
| throughput | 8 decisions and 8 departures a cycle | 8.000 and 8.000 | s01 (bench `+test=workload`) |
| decision latency | at most 7 cycles | 6 | s01 (bench) |
| occupancy lag | at most 5 cycles | 5 | s01 (bench `+test=lag`) |
| partition size | about 22,000 cells | 19,937 after synthesis | s01 |
| top size | about 14,000 cells of its own | 25,975 after synthesis | s02 |
| coverage | 90% lines and branches | passes at both levels | s01, CI |
| mutants | 85% all, 70% control | partition 27/30 and 20/20, top 27/30 and 19/20 | s01, CI |
| scan | full scan, 4 chains a partition | 4 chains of 1,026 to 1,027 flops; 6 top chains; every chain shifts intact | own check on p10/t09 |
| partition power | estimate 50 to 80 mW | 42.0 mW on the workload | s01 |
| whole sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL on the items in `signoff/pending` | s01, s02 |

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
| `make own-checks` | scan shift, reset from X, SLVT share and flat timing |
| `make route-partition`, `make route-top` | clock tree and routing (first pass, not clean) |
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
