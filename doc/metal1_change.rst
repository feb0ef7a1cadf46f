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
   * - ``spare_19``
     - 4 NAND2, 4 NOR2, 1 OAI21, 2 INVx2
     - next states of ``response_data[0]`` and ``response_data[1]``, address and ID decode
     - 1.6 to 16.7 um
   * - ``spare_21``
     - 4 NAND2, 2 NOR2, 1 INVx2
     - next state of ``response_error``, state and write decode
     - 1.1 to 19.0 um
   * - ``spare_20``
     - 2 NAND2
     - ID decode
     - 20.8 and 25.1 um
   * - ``spare_72``
     - 1 NAND2
     - address decode
     - 33.7 um

The top keeps 1,822 free spare cells (run s33 layout). Clusters 19, 20, 21 and 72 keep their ties and
the cells not listed above, and every other cluster is whole.

Nets routed again
-----------------

The stage took the wires off the 44 nets whose connections changed: 21 new nets, the tie nets of the
clusters used, the 3 old next-state nets and the nets of the registers' outputs and their buffer
trees. The incremental global route and the detailed router routed them again with no violation, and
moved the wires of 9 neighbouring nets as well. The metal-only check (``scripts/check_metal_only.py``,
own check ``check-metal-only``) compares the final's routed DEF with metal1's: every one of the
247,166 components (run s33) has the same name, master, place, orientation and status, and the die,
rows, tracks, pins, macros, special nets and via definitions are identical.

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
     - +38.8 ps
     - +38.8 ps
     - unchanged
   * - ``response_data[1]`` setup
     - +194.3 ps
     - +131.9 ps
     - NOR2 and inverter after the old next state
   * - ``response_data[0]`` setup
     - +193.8 ps
     - +138.4 ps
     - OAI21 and inverter after the old next state
   * - ``response_error`` setup
     - +216.7 ps
     - +177.1 ps
     - NAND2 and inverter after the old next state
   * - register bus to the partitions (``reg_addr``)
     - +207.8 ps and more after the change
     - up to 44.0 ps less each
     - the address registers' trees carry the decode's inputs

These are the flow's figures (s33 build). Sign-off gives the same picture (runs s32 and s33):

.. list-table::
   :header-rows: 1

   * - figure
     - final (s32)
     - metal1 (s33)
   * - setup, SS, worst path
     - +39.6 ps
     - +39.6 ps
   * - hold, FF
     - +10.2 ps
     - +10.2 ps
   * - static drop
     - 1.56%
     - 1.56%
   * - power on the workload
     - 325.7 mW
     - 325.7 mW

The own flat timing check, which reads the partitions' routed netlists in place of their views, gives
metal1 +39.6 ps of setup at SS and +8.4 ps of hold at FF, as on the final (s32 and s33 layouts).

What was not checked
--------------------

- The fix was made with the cells of the clusters nearest the changed registers. It was not
  compared with another choice of clusters or routes.
- A later metal fix of the same registers would start from a setup reserve that this change has
  used: ``response_data[1]`` keeps 131.9 ps.
- Only the functional mode's setup and hold were compared endpoint by endpoint. Sign-off times the
  shift mode as well.
- The synthesized metal top is not proved equal to its RTL register by register: that run of the own
  check ``equivalence-top`` gives no answer (record s34 to s38). The routed top is proved equal to the
  synthesized one register by register, and both equal the RTL at every output and partition pin with
  registers free.
