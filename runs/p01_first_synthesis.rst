p01: first synthesis of the partition
=====================================

The first complete partition RTL (16 coalescing-buffer entries) was synthesized at the slow corner
with LVT cells, registers kept one for one, and the functional constraints.

Synthesis estimated the clock of 1,111 ps missed by 19 ps after layout, on the path from
``core_rst_n`` to ``dep_ready``.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - registers
     - area with macros (um2)
   * - 16 (the RTL's default)
     - 13,716
     - 2,673
     - 3,635.3
   * - 32 (a trial synthesis only)
     - 19,761
     - 3,873
     - 4,486.5

The standard cells take 1,984 um2 and the six macros 1,651 um2 by their Liberty area. The cell
count is well under the planned 22,000. The specification chooses the number of entries at the first
synthesis so that the partition comes nearest 22,000 cells, which points to 32. The RTL keeps 16 for
now, and the outline in the layout flow's note is derived from the 16-entry figures.

The latest path is the ready gating: ``core_rst_n`` has a 400 ps input budget and ``dep_ready`` a
600 ps output budget, which leaves 81 ps for the path through the partition after the 30 ps
uncertainty. The floorplan places these pins together (p03).

Not checked here: timing after placement, which p02 gives.
