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
address compare ``reg_addr == 0``, ``top`` the access sequence's ``TOP`` state and ``rst_n`` the
register block's reset:

.. list-table::
   :header-rows: 1

   * - register
     - new next state
   * - ``response_data[0]``
     - ``D & ~(id & top)``
   * - ``response_data[1]``
     - ``D | (id & top & rst_n)``
   * - ``response_error``
     - ``D & ~(top & ~reg_write & rst_n)``

It takes 22 spare cells of the final's top: 10 NAND2, 5 NOR2, 2 OAI21, 1 AOI21 and 4 inverters.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - stands
   * - ``spare_19``
     - 4 NAND2, 4 NOR2, 1 OAI21, 1 AOI21, 2 INVx2
     - beside ``response_error``, in the register block's part of the spine
   * - ``spare_21``
     - 4 NAND2, 1 NOR2, 1 OAI21, 2 INVx2
     - about 15 um north of ``response_data[0]``
   * - ``spare_20``
     - 1 NAND2
     - beside ``spare_19``
   * - ``spare_72``
     - 1 NAND2
     - 37 um from the address registers it reads

The top keeps 1,918 free spare cells in 97 clusters: clusters 19 and 21 are spent but for their
ties, their AOI22, OAI22, AO22, XOR2, BUFx2 and flop, and every other cluster is whole.

Nets routed again
-----------------

The stage took the wires off the 47 nets whose connections changed: 22 new nets, the 4 tie nets
of the clusters used, the 3 old next-state nets and 18 nets of the registers' outputs and their
buffer trees (``core_rst_top_n`` is read from two of its nets). The incremental global route and the detailed router routed them again with no violation,
and moved the wires of 46 neighbouring nets as well. The metal-only check
(``scripts/check_metal_only.py``, own check ``check-metal-only``) compares the final's routed DEF
with metal1's: every one of the 247,768 components (run s22) has the same name, master, place, orientation
and status, and the die, rows, tracks, pins, macros, special nets and via definitions are
identical.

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
     - +45.1 ps
     - +17.9 ps (``u_pipe0/reg_addr[2]``)
     - the patch's NAND2 loads the buffer tree of ``reg_addr[2]``, which also drives the register
       bus to pipe 0 (46.3 ps before)
   * - ``response_data[1]`` setup
     - +137.2 ps
     - +66.8 ps
     - AOI21 and inverter after the old next state, about 19 um away
   * - ``response_data[0]`` setup
     - +251.9 ps
     - +190.2 ps
     - OAI21 and inverter after the old next state, about 16 um away
   * - ``response_error`` setup
     - +217.1 ps
     - +180.8 ps
     - OAI21 and inverter
   * - register bus to the partitions (``reg_addr``, 96 endpoints moved)
     - +46.3 ps and more
     - up to 38 ps less each, +17.9 ps and more
     - the address registers' trees carry the decode's inputs
   * - worst hold of the top
     - +10.1 ps
     - +10.1 ps
     - unchanged; ``response_data[1]`` hold goes from +46.8 to +35.6 ps

These are the flow's figures. Sign-off gives the same picture (runs s21 and s22):

.. list-table::
   :header-rows: 1

   * - figure
     - final (s21)
     - metal1 (s22)
   * - setup, SS, worst path
     - +46.2 ps, ``reg_addr[2]`` to pipe 0
     - +17.8 ps, the same path
   * - output setup, SS
     - +99.1 ps, ``scan_out[0]``
     - +99.4 ps, ``scan_out[0]``
   * - hold, FF
     - +10.1 ps
     - +10.1 ps
   * - static drop, VDD and VSS
     - 1.564% and 1.482%
     - 1.564% and 1.482%
   * - power on the workload
     - 326.2 mW
     - 326.2 mW

The own flat timing check, which reads the partitions' routed netlists in place of their views, fails
on metal1 by 15.1 ps at ``scan_out[0]`` (+1.2 ps on the final). The data path is the final's, and the
port's budget moved with the register that the check takes as its clock reference (record s18 to s22).

What was not checked
--------------------

- The fix was made with the cells of the clusters nearest the changed registers. It was not
  compared with another choice of clusters or routes.
- A later metal fix of the same registers would start from a setup reserve that this change has
  used: ``response_data[1]`` keeps 66.8 ps.
- Only the functional mode's setup and hold were compared endpoint by endpoint. Sign-off times the
  shift mode as well.
- The flat timing check of metal1 fails at ``scan_out[0]``, and stands in ``signoff/pending``.
