Metal revision metal1
=====================

``metal1`` is the final revision with two changes to the register block, made in the metal
layers of the final's routed top alone. The partition, the outline, every cell and its place,
the fill and the taps are the final's.

- ``ID`` reads 0x564F5102: its low byte counts the revisions (0 base, 1 final, 2 metal1).
- A read of an unmapped offset in the top window completes with OKAY and reads as zero. A write
  there still ends with ERROR, and so does every other error case of the interface note.

Both changes lie in the core clock domain. The AHB-Lite slave, in the fabric domain, is unchanged.
The RTL, model and bench changes are patches in ``eco/metal1``, applied after ``eco/final`` to a
copy (``make metal1-source``). The layout change is the scripted stage ``flow/top/metal1.tcl`` on
the final's routed database (``make metal1-gds-eco-top``), and the hand-off views come from
``make metal1-handoff``.

The change
----------

The patch changes the next state of three registers. With ``D`` the old next state, ``id`` the
address compare ``reg_addr == 0`` and ``top`` the access sequence's ``TOP`` state:

.. list-table::
   :header-rows: 1

   * - register
     - new next state
   * - ``response_data[0]``
     - ``D & ~(id & top)``
   * - ``response_data[1]``
     - ``D | (id & top)``
   * - ``response_error``
     - ``D & ~(top & ~reg_write)``

The response registers have no reset, so no term of the patch reads one. It takes 21 spare cells
of the final's top: 11 NAND2, 6 NOR2, 1 OAI21 and 3 inverters.
Each gate takes the free spare of its master nearest its anchor, the register that it feeds or the
mean place of the registers that it reads.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - gates
     - distance from their anchors
   * - ``spare_21``
     - 4 NAND2, 1 NOR2, 1 OAI21, 1 AOI21, 2 INVx2
     - next states of ``response_data[0]`` and ``response_data[1]``, part of the decode
     - 2.5 to 17.6 um
   * - ``spare_19``
     - 4 NAND2, 3 NOR2
     - address decode
     - 2.9 to 17.1 um
   * - ``spare_20``
     - 2 NAND2, 1 NOR2, 1 INVx2
     - ID decode, write qualifier, reset
     - 18.8 to 21.3 um
   * - ``spare_73``
     - 1 OAI21, 1 INVx2
     - next state of ``response_error``
     - 29.5 and 2.5 um

The top keeps 1,918 free spare cells in 97 clusters. Clusters 19, 20, 21 and 73 keep their ties and
the cells not listed above, and every other cluster is whole.

Nets routed again
-----------------

The stage took the wires off the 46 nets whose connections changed: 22 new nets, the 4 tie nets
of the clusters used, the 3 old next-state nets and 17 nets of the registers' outputs and their
buffer trees, the core reset's among them. The incremental global route and the detailed router
routed them again with no violation, and moved the wires of 30 neighbouring nets as well. The
metal-only check (``scripts/check_metal_only.py``, own check ``check-metal-only``) compares the
final's routed DEF with metal1's: every one of the 245,838 components (run s28) has the same name,
master, place, orientation and status, and the die, rows, tracks, pins, macros, special nets and via
definitions are identical.

Timing before and after
-----------------------

The stage writes every endpoint's slack for the final and for metal1, setup at SS and hold at FF
in the functional mode, with the extraction with via resistance, and lists those that moved by
half a picosecond or more (``endpoint_changes.txt``). The final's layout kept 85 ps more setup on
the response registers for a fix of this kind, and both are timed here without that reserve, as
sign-off times them.

.. list-table::
   :header-rows: 1

   * - endpoint
     - final
     - metal1
     - cause
   * - worst setup of the top
     - +39.0 ps (``u_occupancy_hub.added[7]``)
     - +39.0 ps, the same path and ``u_pipe0/reg_addr[9]``
     - the patch's NAND2 gates load the buffer trees of the address registers, which also drive the
       register bus to pipe 0 (+50.4 ps before on ``reg_addr[9]``)
   * - ``response_data[1]`` setup
     - +206.4 ps
     - +142.3 ps
     - AOI21 and inverter after the old next state
   * - ``response_data[0]`` setup
     - +295.0 ps
     - +228.8 ps
     - OAI21 and inverter after the old next state
   * - ``response_error`` setup
     - +285.7 ps
     - +212.6 ps
     - OAI21 and inverter, 29.5 um from the register's old next-state gate
   * - register bus to the partitions (``reg_addr``, 96 endpoints moved)
     - +50.4 ps and more
     - up to 30.6 ps less each, +39.0 ps and more
     - the address registers' trees carry the decode's inputs
   * - worst hold of the top
     - +10.2 ps
     - +10.2 ps
     - unchanged. ``response_data[1]`` hold goes from +41.0 to +61.3 ps, ``response_error`` from
       +63.0 to +54.4 ps

These are the flow's figures. Sign-off gives the same picture (runs s27 and s28):

.. list-table::
   :header-rows: 1

   * - figure
     - final (s27)
     - metal1 (s28)
   * - setup, SS, worst path
     - +39.0 ps, ``u_pipe0/occ_add[4]`` to ``u_occupancy_hub.added[7]``
     - +38.6 ps, ``reg_addr[9]`` to pipe 0
   * - output setup, SS
     - +157.5 ps, ``dep0_ready``
     - +157.5 ps, ``dep0_ready``
   * - hold, FF
     - +10.2 ps
     - +10.2 ps
   * - static drop, VDD and VSS
     - 1.564% and 1.482%
     - 1.564% and 1.482%
   * - power on the workload
     - 326.0 mW
     - 326.0 mW

The own flat timing check, which reads the partitions' routed netlists in place of their views, gives
metal1 +38.4 ps of setup at SS and +8.4 ps of hold at FF (+39.8 and +8.4 ps on the final, s27 and s28
layouts).

What was not checked
--------------------

- The fix was made with the cells of the clusters nearest the changed registers. It was not
  compared with another choice of clusters or routes.
- A later metal fix of the same registers would start from a setup reserve that this change has
  used: ``response_data[1]`` keeps 142.3 ps, and the register bus to pipe 0 is the top's worst path.
- Only the functional mode's setup and hold were compared endpoint by endpoint. Sign-off times the
  shift mode as well.
