# SYNTHESIS
# $(call synthesize,TOP,FOLDER,SDC,RTL[,BLOCK VIEWS])
VT_FLAVOURS = LVT
synthesize = BLOCK_VIEWS='"$(5)"' gatesyn tools/synth.tcl $(1) $(2) $(3) "$(VT_FLAVOURS)" $(4) '>' $(2).log '2>&1'

# LAYOUT
# $(call layout,CONFIG,WORK,STEPS), with NETLIST, SDC and SCAN_SDC in the environment.
layout = tools/layout.sh $(1) $(2) $(3)

# EQUIVALENCE
# $(call equivalence,FOLDER,TOP,NETLIST,STAGES,RTL)
equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# NETLIST FROM A DATABASE
# $(call write_netlist,ODB,NETLIST)
write_netlist = ODB=$(1) NETLIST=$(2) /usr/local/bin/laypnr -exit tools/write_netlist.tcl > $(2).log 2>&1

# SCRIPTS WITH THE FLOW'S VARIABLES
# $(call layout_script,CONFIG,WORK,SCRIPT), with NETLIST, SDC and SCAN_SDC in the environment.
layout_script = tools/layout.sh $(1) $(2) -script $(3)
