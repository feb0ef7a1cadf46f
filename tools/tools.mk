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

# $(call equivalence_top,FOLDER,TOP,NETLIST,STAGES,BLOCK VIEWS,RTL): free registers, then register by register
equivalence_top = tools/eqcheck_top.sh $(1) $(2) $(3) $(4) "$(5)" $(6)

# NETLIST FROM A DATABASE
# $(call write_netlist,ODB,NETLIST)
write_netlist = ODB=$(1) NETLIST=$(2) /usr/local/bin/laypnr -exit tools/write_netlist.tcl > $(2).log 2>&1

# SCRIPTS WITH THE FLOW'S VARIABLES
# $(call layout_script,CONFIG,WORK,SCRIPT), with NETLIST, SDC and SCAN_SDC in the environment.
layout_script = tools/layout.sh $(1) $(2) -script $(3)

# SIMULATION
# $(call simulate,FOLDER,TOP,FILES,DEFINES,INCLUDE FOLDERS): four-state from X, zero delay, log in FOLDER/run.log
simulate = (cd $(1) && poppy sim -nospecify --threads 4 --seed 1 --top $(2) $(addprefix -D,$(4)) \
	$(addprefix -I,$(abspath $(5))) $(abspath $(3)) > run.log 2>&1)

# TIMING SESSIONS
# $(call timing_session,SCRIPT), with the script's inputs in the environment
timing_session = /usr/local/bin/laypnr -threads 4 -exit $(1)

# REPAIR SETTINGS
# Options of the router's own, which the top's placement hook reads once.
export REPAIR_SETTINGS = $(abspath tools/repair_settings.tcl)

# LAYERS OF THE LONG NETS
# The router's own layer ranges for the nets that the top's placement hook lists.
export NET_LAYER_SETTINGS = $(abspath tools/net_layers.tcl)

# $(call equivalence_routed_top,FOLDER,TOP,NETLIST,STAGES,BLOCK VIEWS,RTL): a layout's netlist against the RTL, with
# the scan outputs left out on both sides, since the RTL ties them low until layout stitches the chains
equivalence_routed_top = tools/eqcheck_top.sh --remove-port scan_out $(1) $(2) $(3) $(4) "$(5)" $(6)
