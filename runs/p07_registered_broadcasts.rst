p07: broadcasts registered at the pins, outline sized again
===========================================================

The partition now registers ``cong_level`` and ``occ_free`` at its pins, so each takes a cycle of its
own before the 64:1 select and the threshold logic. Their budgets rose to 700 ps, and those of
``core_rst_n`` and ``pipe_id`` fell to 250 ps. The RTL gained 214 registers and gave 19,808 cells,
4,104 registers and 4,564.6 um2 with the macros.

By the rule of the layout flow's note (Layout flow, Outline) the final revision then needs
11,029 um2, more than the 10,866 um2 of the p06 core. The next 2:1 rectangle on the row and site grid
has 276 rows and 2,760 sites, a core of 149.04 x 74.52 um and a die of 151.2 x 76.68 um, where the
final revision should reach 51.6%.

.. code-block:: text

   setup wns 116.0 ps, tns 0.0 ps
   hold wns -4.5 ps, tns -4.5 ps
   116.0    930.9    23      u_arrival.u_word.ahead1_p3[0]$_SDFF_PP0_/QN                  u_arrival.result_p4[17]$_SDFF_PP0_/D
   121.4    930.5    29      u_schedule.shift_p2[0]$_SDFF_PP0_/QN                         u_arrival.limit_p3[18]$_SDFF_PP0_/D
   PASS  utilization: 46.1% of the core (cells with taps and macros), at most 52.0%
   PASS  chain_cover: 4104 of 4104 scan flops on chains of 1026, 1026, 1026, 1026, 0 flops without scan

.. list-table::
   :header-rows: 1

   * - figure
     - p06
     - p07
   * - cells, registers after synthesis
     - 19,682, 3,890
     - 19,808, 4,104
   * - core
     - 147.42 x 73.71 um
     - 149.04 x 74.52 um
   * - utilization at placement
     - 46.2%
     - 46.1%
   * - setup WNS at SS
     - 22.7 ps
     - 116.0 ps
   * - ``core_rst_n`` to ``dep_ready``
     - 458.3 ps (22.7 ps slack)
     - 317.0 ps (164.0 ps slack)
   * - SLVT share of cells
     - 7.4%
     - 7.1%

The ready gating gained 141 ps, most of it because the reset budget fell from 400 to 250 ps. The limit of P2
(``occ_free`` through the class and level shift to ``limit_p3``) now starts at the input register, and
the new input registers take ``occ_free`` and ``cong_level`` with 289 and 304 ps in hand. The worst paths are the P3 word update into ``result_p4``, with 116 ps in hand.

The placed netlist is equivalent to the RTL, and sign-off's early run on the placed DEF passed
(``SIGNOFF PARTIAL``). The hold figure is from ideal clocks before any repair. The timing views for
the top were written again from this placement, one corner a session.
