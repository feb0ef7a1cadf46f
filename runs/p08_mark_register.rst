p08 and t06: the mark bit registered, typical partition view
============================================================

Sign-off's early run on the placed top found eight unconstrained endpoints,
``dec0_data[10]`` to ``dec7_data[10]``. The base revision drove the mark bit with a
constant inside the partition, so the partition's timing view had no arc to that
pin and the top's output had no path. The early run also needed a typical view of
the partition, which the flow did not write.

.. code-block:: text

   fail endpoints/func: 8 endpoints are unconstrained: dec0_data[10], dec1_data[10], ...
   error run: a macro's lib has no entry for TT, typical or typical

The partition now registers the mark bit as zero in its decision register, which the
final revision will load with the mark, so both revisions have the same arcs at the
decision port. The partition's views are written for the slow, typical and fast
corners, each in a session of its own. The early runs of both levels then passed,
on the placed DEFs (the top's netlist has no scan ports before placement, so the
early run reads the placed top).

.. list-table::
   :header-rows: 1

   * - figure
     - p07 / t05
     - p08 / t06
   * - partition cells after synthesis
     - 19,808
     - 19,943
   * - partition setup WNS at placement
     - +116.0 ps
     - +100.6 ps
   * - partition utilisation at placement
     - 46.1%
     - 46.1%
   * - top setup WNS at placement
     - +37.0 ps
     - -26.3 ps (12 endpoints)
   * - top hold WNS before repair
     - +10.9 ps
     - +11.1 ps

The top's worst path moved to the skid buffer's select into ``u_pipe6/dep_data``,
about 600 um of wire, 2.4% of the period and inside the 5% allowed at placement. It
is left to repair after the clock tree. Hold is not repaired before the tree.
