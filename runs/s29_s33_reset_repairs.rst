s29 to s33: every level and revision after the reset repairs
=============================================================

The reset repairs of record r03 change the top's RTL, model and bench, and the bench is also the
partitions' bench, so every level of every revision was built and signed off again.

``make signoff`` ran on a clean clone of commit ``aae93e8`` under the project's parent folder, with an
empty build folder and an empty HOME, from 10:12 to 12:15 (123 minutes, the first 22 beside a CI run on
the same cores). It built both levels of the base and the final from the RTL to GDS, and the metal
revision's top by the metal stage on the final's new routed top. Each level got a whole sign-off run
with ``--record`` (s29 to s33), and each revision's own checks ran on its routed netlists. Every
sign-off run passed, every own check passed, and the run ended with exit 0.

.. code-block:: text

   SIGNOFF PASS voq_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_partition-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS voq_top-metal1: 30 passed; not applicable: antenna, rebuilt, faults, record

   base    PASS scan-shift, reset-x, vt-share, flat-timing, floorplan-targets, top-ir, equivalence-top,
                equivalence-routed-top
   final   PASS the same and compare-def
   metal1  PASS the same and compare-def, check-metal-only

The partitions' layouts are those of s24 and s26, figure for figure (their RTL did not change and the
flow repeats exactly). Their mutant checks now catch 27 of 30 in both revisions (26 of 30 in s24 and
s26), since the new bench phases catch a reset mutant of ``u_schedule.pending_d_p2``. The CI run of the final
partition, on its smaller share of cores, left that mutant as well (26 of 30).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (s24 to s28)
     - after the repairs (s29 to s33)
   * - base partition setup / hold
     - +52.8 / +5.6 ps (s24)
     - +52.8 / +5.6 ps (s29)
   * - base top setup / hold
     - +41.3 / +10.0 ps (s25)
     - +41.8 / +9.9 ps (s30)
   * - final partition setup / hold
     - +60.5 / +7.8 ps (s26)
     - +60.5 / +7.8 ps (s31)
   * - final top setup / hold
     - +39.0 / +10.2 ps (s27)
     - +39.6 / +10.2 ps (s32)
   * - metal1 top setup / hold
     - +38.6 / +10.2 ps (s28)
     - +39.6 / +10.2 ps (s33)
   * - top drop, base / final
     - 1.69% / 1.56%
     - 1.69% / 1.56%
   * - top power, base / final and metal1
     - 353.8 / 326.0 mW
     - 353.7 / 325.7 mW
   * - top synthesized cells, base / final / metal1
     - 27,278 / 26,736 / 27,156
     - 26,702 / 26,929 / 26,752
   * - top coverage, lines / branches (base, final, metal1)
     - 98.9/97.3, 99.0/97.5, 99.3/98.0
     - 98.9/97.3, 99.0/97.5, 99.3/97.9
   * - mutants caught, partitions / tops
     - 26 and 26 / 28, 29, 29 of 30
     - 27 and 27 / 28, 28, 28 of 30
   * - flat timing at SS / FF (base, final, metal1)
     - +31.7/+6.6, +39.8/+8.4, +38.4/+8.4 ps
     - +41.9/+7.8, +39.6/+8.4, +39.6/+8.4 ps
   * - SLVT, top's own cells (base, final)
     - 23.6%, 20.5%
     - 20.0%, 18.1%
   * - top's own drop check (base, final)
     - 0.375%, 0.354%
     - 0.369%, 0.340%
   * - metal change
     - 22 spares, 46 nets reconnected, 30 rerouted, 245,838 components
     - 21 spares, 44 nets reconnected, 9 rerouted, 247,166 components

The tops' mutant survivors are an inverted reset bit of pipe 0's ``u_schedule.take_p2`` and the
slave's load enable with ``state == DATA`` held at 1 (record r03), which acts only while the request is
low and so shows only with wire delays. The partitions' survivors are a register file clock gate's scan
enable held at 0, coalescing entry 16's write strobe held at 0, and an inverted reset bit of
``decision``.

CI
--

CI passed on a clean clone of ``aae93e8`` with an empty HOME, 27 of 27 steps in 1,348 s (22.5 minutes),
beside the first 22 minutes of this run.

Not checked
-----------

- The register files' timing and power rest on a typical view, so power and drop are estimates.
- Sign-off's DRC ran on a sample of windows, its crossing check did not search the shift mode, and
  ASAP7 has no LVS deck.
- The second fault of record r03 (the held request fields under a fabric reset) is shown by structure
  and the crossing reason, not by a run with wire delays.
