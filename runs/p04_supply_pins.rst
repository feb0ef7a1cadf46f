p04: supply pins on M6 alone
============================

With the die equal to the core, the grid reached the die edge on every layer, and the router made
supply pins of the M1 and M2 rails and the M5 straps where they met it (178 M1, 178 M2, 18 M5 and
36 M6 shapes on VDD). The partition must offer its supply on M6 only. A core margin of four rows
(1.08 um) keeps the rails and straps inside, and the pins are now the M6 straps.

The same run took the RTL's next version (13,482 cells, 2,690 registers).

.. code-block:: text

   VDD 1 terms: M6 12
   setup wns 24.3 ps, tns 0.0 ps
   hold wns 1.7 ps, tns 0.0 ps
   PASS  utilization: 47.0% of the core (cells with taps and macros), at most 52.0%
   PASS  chain_cover: 2690 of 2690 scan flops on chains of 673, 673, 672, 672, 0 flops without scan

.. list-table::
   :header-rows: 1

   * - figure
     - p03
     - p04
   * - VDD pin layers
     - M1, M2, M5, M6
     - M6
   * - die
     - 130.41 x 65.34 um
     - 132.57 x 67.5 um
   * - setup WNS at SS
     - 23.3 ps
     - 24.3 ps
   * - SLVT share of cells
     - not counted
     - 6.1%

The placed netlist is equivalent to the RTL with the scan ports removed and ``scan_en`` held low.

signoff's early run on the placed DEF first failed on the configuration alone. With one mode it never
timed ``scan_en`` high and read no scan constraints, and the partition's port budgets have no
``[[timing.port]]`` entries in the locked limits. With two ``[[mode]]`` entries (``func`` and
``shift``, each reading its own SDC and the scan ports' SDC) and the budgets of the specification's
table as ``[[timing.port]]`` entries for both modes, the same DEF gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 67 s
   PASS  constrained  19 of 19 items passed, 67 s
   PASS  sdc          20 of 20 items passed, 68 s
   SIGNOFF PARTIAL voq_partition-base (not signed off): 5 passed
