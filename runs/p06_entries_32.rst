p06: 32 coalescing-buffer entries, outline sized again
======================================================

The RTL went to 32 coalescing-buffer entries, the count nearest the planned 22,000 cells (p01). The
synthesis gave 19,682 cells, 3,890 registers and 4,484.2 um2 with the macros, and the floorplan check
then failed on the outline sized for 16 entries:

.. code-block:: text

   FAIL  utilization: 58.9% of the core (cells with taps and macros), at most 52.0%

The same rule as before (Layout flow, Outline) now gives a core of 147.42 x 73.71 um and a die of
149.58 x 75.87 um, close to the plan's 150 x 75 um. Nothing else in the floorplan changed; the macros
and the west, east and north pins keep their rules, and the banks stay one channel east of the age
pair.

.. code-block:: text

   setup wns 22.7 ps, tns 0.0 ps
   22.7     458.3    4       core_rst_n                                                   dep_ready
   51.3     1000.9   27      occ_free[9]                                                  u_arrival.limit_p3[18]$_SDFF_PP0_/D
   PASS  utilization: 46.2% of the core (cells with taps and macros), at most 52.0%

.. list-table::
   :header-rows: 1

   * - figure
     - p04 (16 entries)
     - p06 (32 entries)
   * - cells after synthesis
     - 13,482
     - 19,682
   * - core
     - 130.41 x 65.34 um
     - 147.42 x 73.71 um
   * - utilization at placement
     - 47.0%
     - 46.2%
   * - setup WNS at SS
     - 24.3 ps
     - 22.7 ps
   * - SLVT share of cells
     - 6.1%
     - 7.4%

The worst paths are the ready gating (81 ps of budget for the path through the partition) and the
threshold and limit of P2, from ``occ_free`` through the class and level shift to ``limit_p3``, with
51 ps in hand at 27 stages.
