m01: the metal1 stage on the final's routed top
===============================================

``flow/top/metal1.tcl`` rewires spare cells of the final's routed top for the ID and unmapped-read
change (doc/metal1_change.rst) and routes the touched nets again. Four runs in the working build
decided its form. Slacks are the flow's, at SS with the extraction with via resistance.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - final layout
     - patch and choice of spares
     - result
   * - 1
     - 1.1-style layout with the first 48 clusters
     - bit 1 from bit 0's old next state; every gate the spare nearest the changed registers' centre
     - routed clean, metal-only (44 nets reconnected); worst setup unchanged at +43.4 ps
   * - 2
     - rebuilt with 97 clusters
     - as run 1
     - ``response_data[1]`` -62.7 ps: its AOI21 read the late old next state of bit 0 and drove
       an inverter in another cluster (172 ps slew at the AOI21)
   * - 3
     - as run 2
     - bit 1 from the reset through an inverter; next-state gates choose first, the inverter beside
       its gate
     - ``response_data[1]`` +119.4 ps, ``response_data[0]`` +3.3 ps (from +62.5)
   * - 4
     - rebuilt with the scan ports at their budgets and 85 ps of setup reserve on the response
       registers
     - as run 3, timed without the reserve once the fix is in
     - worst setup +45.1 ps before, +17.9 ps after; the stage passes its slack check

In run 4, before the reserve was dropped from the metal stage's constraints, the stage stopped on
its own check with -18.2 ps, which showed the check failing on a real layout:

.. code-block:: text

   func  slow  setup wns    -18.2 ps tns      -18.2 ps   hold wns     30.1 ps tns        0.0 ps
   metal1: negative or missing slack after the change

The reserve belongs to the final's layout, so that a fix has room; the fixed layout is judged by
sign-off's constraints, which never carried it.

Result of run 4
---------------

.. code-block:: text

   metal1: 22 spares used, 47 nets touched
   PASS  components: 248239 and 248239; removed [], added [], changed in master, place, orientation or status []
   PASS metal-only: 47 nets reconnected, 46 nets rerouted, 60210 unchanged

   max slow: worst 45.1 ps before, 17.9 ps after; 10305 and 10305 endpoints
     u_register_block.response_data[1]$_DFFE_PP_/D      137.2 ->  66.8 ps (-70.3)
     u_register_block.response_data[0]$_DFFE_PP_/D      251.9 -> 190.2 ps (-61.7)
     u_pipe0/reg_addr[2]                                  46.3 ->  17.9 ps (-28.4)
   min fast: worst 10.1 ps before, 10.1 ps after

The working build's final top held 248,239 components. The release run's (s21, s22) holds 247,768, and
the stage gave the same 22 spares and 47 nets there. In that run the routed metal1 netlist equals the
metal1 RTL in the replace run of the equivalence check (3002 of 3002 compare points, 3717 registers in
the RTL and 3814 in the netlist with the spare flops), and its synthesized netlist in the strict run
(10436 of 10436). The strict run against the RTL itself gave no answer on the routed final and metal1
tops, which is why it now pairs with the synthesized netlist (record s13 to s16). In the working build,
the final's routed netlist against the metal1 RTL fails, with the three changed registers among the
points that differ:

.. code-block:: text

   FAIL  replace equivalence of voq_top: exit 1, NOT-EQUIVALENT
   not decided, may differ: _8621_[0]:data, in the netlist u_register_block.response_error$_DFFE_PP_:data

Open
----

- The worst path after the fix is pipe 0's register bus, whose source net gained the patch's load.
  The stage takes a register's output from the net of its buffer tree nearest the spare, and that net
  also feeds the bus. A leaf net nearer the register block was not sought.
- Sign-off's figures are those of the release run (record s18 to s22).
