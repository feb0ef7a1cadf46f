r01: RTL freeze of the base revision
====================================

The base revision's RTL is frozen at commit ``113e28e`` ("Scan ports in the RTL of both levels"). No
file under ``rtl/`` has changed since. From here on every RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message, and the final revision's changes go
into ``eco/`` as a patch applied to a copy.

What stood at the freeze:

- Both levels through layout to GDS with no router markers (runs p11, t11), the partition signed off
  (s03), the top's whole sign-off passing every check but the IR drop (s04).
- Lines and branches covered 100% and 100% in the partition, 98.4% and 96.9% at the top; mutants
  killed 90% (partition) and 93.3% (top) overall, 100% and 95% in control logic. The five survivors
  change nothing that the interface defines: three reset values that the first edge after reset
  overwrites while their valid bits are low, an in-flight flag that only adds a register-file read,
  and a clock gate's test enable, which acts only with ``scan_en`` high.
- Flat timing, scan shift, reset from X, SLVT share and the floorplan targets pass on the routed
  layouts.

Frozen outlines
---------------

The final revision keeps these outlines, pin positions and macro placements.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - sized by
   * - ``voq_partition``
     - 151.2 x 76.68
     - 149.04 x 74.52, at (1.08, 1.08)
     - 48.2% measured in the base (cells with taps, and macros), so the final's 8% more cells stay near
       the specification's 52%
   * - ``voq_top``
     - 204.12 x 766.26
     - 201.96 x 764.10, at (1.08, 1.08)
     - eight partitions in one column at x = 16.2 um with 11.88 um channels, a 15.12 um west margin, a
       35.64 um east spine, a 59.4 um north band and an 8.1 um south band, from the measured areas
       of the bands' logic (runs t05, t08)
