f03 and f04: the final revision in the base's outline
=====================================================

The final revision's RTL (``eco/final/rtl.patch``) was built with the base's floorplan, grid, clock and flow
scripts, at both levels, from ``make final-gds-partition`` and ``make final-gds-eco-top``.

Partition (f03)
---------------

Synthesis gave 22,226 cells against the base's 19,959 (+11.4%), 4,597 registers against 4,105. The partition
routed with no router markers at 51% utilization of the frozen core (the outline was sized for 52%).

The first routed partition failed sign-off's electrical check on one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: arr_data[9]

Repair after the tree had folded the input buffer of ``arr_data[9]`` into the gate behind it (``remap2648``
in 4_cts). The repair hook now sources the port-buffer hook for the partition as well. It gave the final one
buffer; the base gets none from it, and its routed DEF is byte for byte the one signed off in s05.

Top (f04)
---------

The top is the base's, with revision 1 in its ID register and the final partition's views. After the
partition's port buffer changed its views, the ECO's one round left one departure word short:

.. code-block:: text

   worst slack max -28.25                          routed, before the ECO
   u_pipe6/dep_data[31] (voq_partition) 1339.08 1356.37  -17.29 (VIOLATED)   after one round

The ECO now extracts its own result again and repairs a second round, with twice the margin, only where
setup still misses. The base met after the first round (+39.3 ps in the ECO's extraction), took no second
round, and its routed DEF is again the one of s06.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - partition f03
     - top f04, one ECO round
     - top f04, two rounds
   * - setup SS
     - +58.1 ps
     - -17.3 ps
     - +25.9 ps
   * - hold FF
     - +7.5 ps
     - +7.9 ps
     - +7.9 ps
   * - router markers
     - 0
     - 0
     - 0

The DEF comparison with the base passes at both levels: the same die and rows, the same 428 (partition) and
937 (top) pins in layer, shape and place, and the same 6 register files and 8 partitions in place and
orientation.
