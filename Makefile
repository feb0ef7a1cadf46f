include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp
STAGE = scripts/run_stage.sh
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# REVISIONS
# The base revision builds from the committed RTL. The final revision is the base with the patches in eco/final
# applied to a copy under build/final/source (make final-source), and every target runs for it as final-TARGET,
# with its layouts, checks and hand-off in folders of their own and its own sign-off configurations.
REVISION ?= base
ifeq ($(REVISION),base)
SOURCE          =
FLOW            = build/flow
OWN             = build/own_checks
SIGNOFF_SUFFIX  =
else
SOURCE          = build/$(REVISION)/source/
FLOW            = build/flow/$(REVISION)
OWN             = build/own_checks/$(REVISION)
SIGNOFF_SUFFIX  = _$(REVISION)
endif
# The metal revision changes only the final's top, so its partition, with its sources, layout and sign-off, is
# the final's.
METAL_REVISION    = $(filter metal1,$(REVISION))
PARTITION_SOURCE  = $(if $(METAL_REVISION),build/final/source/,$(SOURCE))
PARTITION_FLOW    = $(if $(METAL_REVISION),build/flow/final,$(FLOW))
PARTITION_SIGNOFF = signoff/voq_partition$(if $(METAL_REVISION),_final,$(SIGNOFF_SUFFIX)).toml
TOP_SIGNOFF       = signoff/voq_top$(SIGNOFF_SUFFIX).toml

# The copy is made again whenever the content of the base's sources or of a patch changes.
FINAL_PATCHES = $(sort $(wildcard eco/final/*.patch))
FINAL_INPUTS  = $(sort $(wildcard rtl/*/*.v model/*.sv tb/*.sv tb/models/*.v)) $(FINAL_PATCHES)

.PHONY: final-source

final-source:
	$(STAGE) build/final/source.stamp build/final/source/rtl/partition/voq_partition.v $(FINAL_INPUTS) -- \
	  'rm -rf build/final/source && mkdir -p build/final/source && cp -r rtl model tb build/final/source/ && \
	   for patch in $(FINAL_PATCHES); do patch -s -p1 -d build/final/source < $$patch || exit 1; done'

final-%: final-source
	$(MAKE) --no-print-directory REVISION=final $*

# The metal1 copy takes the final's patches and then those in eco/metal1.
METAL1_PATCHES = $(FINAL_PATCHES) $(sort $(wildcard eco/metal1/*.patch))
METAL1_INPUTS  = $(FINAL_INPUTS) $(sort $(wildcard eco/metal1/*.patch))

.PHONY: metal1-source

metal1-source:
	$(STAGE) build/metal1/source.stamp build/metal1/source/rtl/partition/voq_partition.v $(METAL1_INPUTS) -- \
	  'rm -rf build/metal1/source && mkdir -p build/metal1/source && cp -r rtl model tb build/metal1/source/ && \
	   for patch in $(METAL1_PATCHES); do patch -s -p1 -d build/metal1/source < $$patch || exit 1; done'

# The metal revision, metal1, is the final with the patches in eco/metal1 applied after the final's, under
# build/metal1/source (make metal1-source). Its targets run as metal1-TARGET.
metal1-%: final-source metal1-source
	$(MAKE) --no-print-directory REVISION=metal1 $*

.PHONY: synth-partition place-partition equivalence-partition early-partition signoff-early-partition views-partition
.PHONY: check-floorplan check-floorplan-fails
.PHONY: synth-top early-top signoff-early-top place-top check-top-floorplan check-top-floorplan-fails images ci

# PARTITION
PARTITION         = $(PARTITION_FLOW)/voq_partition
PARTITION_RTL     = $(sort $(wildcard $(PARTITION_SOURCE)rtl/partition/*.v)) $(PARTITION_SOURCE)rtl/common/voq_clock_gate.v \
                    $(PARTITION_SOURCE)rtl/common/voq_sram_128x64.v
PARTITION_CONFIG  = flow/partition/config.mk
PARTITION_RESULTS = $(PARTITION)/results/asap7/voq_partition/base
PARTITION_REPORTS = $(PARTITION)/reports/asap7/voq_partition/base
PARTITION_NETLIST = $(PARTITION)/synth/voq_partition.v
PARTITION_SDC     = $(PARTITION)/flow.sdc
PARTITION_SCAN    = constraints/voq_partition_scan.sdc
PARTITION_VIEWS   = $(PARTITION)/views

PARTITION_COMMON          = $(PARTITION_CONFIG) $(PARTITION_SCAN) flow/common/parasitics.tcl
PARTITION_FLOORPLAN_HOOKS = flow/partition/floorplan.mk flow/partition/floorplan.tcl flow/common/scan_swap.tcl
PARTITION_MACRO_HOOKS     = flow/partition/floorplan.mk flow/partition/macros.tcl flow/common/check_macros.tcl
PARTITION_TAP_HOOKS       = flow/partition/floorplan.mk flow/common/tapcell.tcl flow/common/spares.tcl
PARTITION_PDN_HOOKS       = flow/partition/floorplan.mk flow/partition/pdn.tcl flow/common/check_supplies.tcl
PARTITION_SCAN_HOOKS      = flow/partition/place.mk flow/partition/scan_stitch.tcl
PARTITION_PLACE_HOOKS     = flow/partition/place.mk flow/common/check_constraints.tcl
PARTITION_RESIZE_HOOKS    = flow/partition/place.mk
PARTITION_DETAIL_HOOKS    = flow/partition/place.mk flow/common/check_placement.tcl flow/common/check_macros.tcl

# TOP
TOP         = $(FLOW)/voq_top
TOP_RTL     = $(sort $(wildcard $(SOURCE)rtl/common/*.v $(SOURCE)rtl/top/*.v))
TOP_CONFIG  = flow/top/config.mk
TOP_RESULTS = $(TOP)/results/asap7/voq_top/base
TOP_REPORTS = $(TOP)/reports/asap7/voq_top/base
TOP_NETLIST = $(TOP)/synth/voq_top.v
TOP_SDC     = $(TOP)/flow.sdc
TOP_SCAN    = constraints/voq_top_scan.sdc
TOP_BLOCKS  = $(PARTITION_VIEWS)/voq_partition_slow.lib $(PARTITION_VIEWS)/voq_partition.lef

TOP_COMMON          = $(TOP_CONFIG) $(TOP_SCAN) flow/common/parasitics.tcl $(TOP_BLOCKS) $(PARTITION_VIEWS)/voq_partition_fast.lib
TOP_FLOORPLAN_HOOKS = flow/top/floorplan.mk flow/common/scan_swap.tcl
TOP_MACRO_HOOKS     = flow/top/floorplan.mk flow/top/macros.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/regions.tcl \
                      flow/common/check_macros.tcl
TOP_TAP_HOOKS       = flow/top/floorplan.mk flow/common/tapcell.tcl flow/common/spares.tcl
TOP_PDN_HOOKS       = flow/top/floorplan.mk flow/top/pdn.tcl flow/common/check_supplies.tcl
TOP_SCAN_HOOKS      = flow/top/place.mk flow/top/scan_stitch.tcl
TOP_PLACE_HOOKS     = flow/top/place.mk flow/top/long_nets.tcl flow/common/check_constraints.tcl tools/repair_settings.tcl tools/net_layers.tcl
TOP_RESIZE_HOOKS    = flow/top/place.mk flow/top/release.tcl flow/top/repair.tcl flow/top/port_buffers.tcl
TOP_DETAIL_HOOKS    = flow/top/place.mk flow/common/check_placement.tcl flow/common/check_macros.tcl

# PLACEMENT STEPS
# $(call place,NAME) takes a level from its netlist to detailed placement and reports its timing. Each step
# runs again only when the content of its inputs changes: the last database and constraints, its hooks and
# settings, and what every step reads.
define place
	mkdir -p $($(1)_RESULTS)
	cp $($(1)_NETLIST) $($(1)_RESULTS)/1_2_yosys.v
	cp $($(1)_SDC) $($(1)_RESULTS)/1_2_yosys.sdc
	$(STAGE) $($(1)_RESULTS)/1_synth.stamp $($(1)_RESULTS)/1_synth.odb \
	  $($(1)_RESULTS)/1_2_yosys.v $($(1)_RESULTS)/1_2_yosys.sdc $($(1)_COMMON) flow/common/check_sdc.tcl -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),1_synth)
	$(STAGE) $($(1)_RESULTS)/2_1_floorplan.stamp $($(1)_RESULTS)/2_1_floorplan.def \
	  $($(1)_RESULTS)/1_synth.odb $($(1)_RESULTS)/1_synth.sdc $($(1)_COMMON) $($(1)_FLOORPLAN_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),2_1_floorplan)
	$(STAGE) $($(1)_RESULTS)/2_2_floorplan_macro.stamp $($(1)_RESULTS)/2_2_floorplan_macro.def \
	  $($(1)_RESULTS)/2_1_floorplan.odb $($(1)_RESULTS)/2_1_floorplan.sdc $($(1)_COMMON) $($(1)_MACRO_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),2_2_floorplan_macro)
	$(STAGE) $($(1)_RESULTS)/2_3_floorplan_tapcell.stamp $($(1)_RESULTS)/2_3_floorplan_tapcell.def \
	  $($(1)_RESULTS)/2_2_floorplan_macro.odb $($(1)_RESULTS)/2_1_floorplan.sdc $($(1)_COMMON) $($(1)_TAP_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),2_3_floorplan_tapcell)
	$(STAGE) $($(1)_RESULTS)/2_floorplan.stamp $($(1)_RESULTS)/2_floorplan.def \
	  $($(1)_RESULTS)/2_3_floorplan_tapcell.odb $($(1)_RESULTS)/2_1_floorplan.sdc $($(1)_COMMON) $($(1)_PDN_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),2_4_floorplan_pdn 2_floorplan.sdc 2_floorplan)
	$(STAGE) $($(1)_RESULTS)/3_1_place_gp_skip_io.stamp $($(1)_RESULTS)/3_1_place_gp_skip_io.def \
	  $($(1)_RESULTS)/2_floorplan.odb $($(1)_RESULTS)/2_floorplan.sdc $($(1)_COMMON) $($(1)_SCAN_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),3_1_place_gp_skip_io)
	$(STAGE) $($(1)_RESULTS)/3_2_place_iop.stamp $($(1)_RESULTS)/3_2_place_iop.def \
	  $($(1)_RESULTS)/3_1_place_gp_skip_io.odb $($(1)_RESULTS)/2_floorplan.sdc $($(1)_COMMON) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),3_2_place_iop)
	$(STAGE) $($(1)_RESULTS)/3_3_place_gp.stamp $($(1)_RESULTS)/3_3_place_gp.def \
	  $($(1)_RESULTS)/3_2_place_iop.odb $($(1)_RESULTS)/2_floorplan.sdc $($(1)_COMMON) $($(1)_PLACE_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),3_3_place_gp)
	$(STAGE) $($(1)_RESULTS)/3_4_place_resized.stamp $($(1)_RESULTS)/3_4_place_resized.def \
	  $($(1)_RESULTS)/3_3_place_gp.odb $($(1)_RESULTS)/2_floorplan.sdc $($(1)_COMMON) $($(1)_RESIZE_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),3_4_place_resized)
	$(STAGE) $($(1)_RESULTS)/3_place.stamp $($(1)_RESULTS)/3_place.def \
	  $($(1)_RESULTS)/3_4_place_resized.odb $($(1)_RESULTS)/2_floorplan.sdc $($(1)_COMMON) $($(1)_DETAIL_HOOKS) -- \
	  $(call layout,$($(1)_CONFIG),$($(1)),3_5_place_dp 3_place.sdc 3_place)
	$(STAGE) $($(1))/timing.stamp $($(1)_REPORTS)/3_place_timing.rpt \
	  $($(1)_RESULTS)/3_place.odb $($(1)_RESULTS)/3_place.sdc flow/common/report_timing.tcl -- \
	  REPORT_STAGE=3_place $(call layout_script,$($(1)_CONFIG),$($(1)),flow/common/report_timing.tcl) '>' $($(1))/timing.log '2>&1'
	head -3 $($(1)_REPORTS)/3_place_timing.rpt
endef

# PARTITION TARGETS
synth-partition:
	mkdir -p $(PARTITION)
	$(STAGE) $(PARTITION)/synth.stamp $(PARTITION_NETLIST) \
	  $(PARTITION_RTL) constraints/voq_partition_func.sdc tools/synth.tcl tools/tools.mk -- \
	  $(call synthesize,voq_partition,$(PARTITION)/synth,constraints/voq_partition_func.sdc,$(PARTITION_RTL))

# The flow times the scan enable as a plain input, so its constraints are the functional ones and the flow's file.
$(PARTITION_SDC): constraints/voq_partition_func.sdc constraints/voq_partition_flow.sdc
	mkdir -p $(@D)
	cat $^ > $@

place-partition: export NETLIST = $(PARTITION_NETLIST)
place-partition: export SDC = $(PARTITION_SDC)
place-partition: export SCAN_SDC = $(PARTITION_SCAN)
place-partition: synth-partition $(PARTITION_SDC)
	$(call place,PARTITION)
	cp $(PARTITION_RESULTS)/3_place.def $(PARTITION)/voq_partition.placed.def

equivalence-partition: place-partition
	$(call write_netlist,$(PARTITION_RESULTS)/3_place.odb,$(PARTITION)/voq_partition.placed.v)
	$(call equivalence,$(PARTITION)/equivalence,voq_partition,$(PARTITION)/voq_partition.placed.v,$(PARTITION)/synth/stages,$(PARTITION_RTL))
	tail -1 $(PARTITION)/equivalence/run.log

# The top's synthesized netlist against its RTL, the partitions compared at their pins: once with registers
# free and once register by register.
equivalence-top: synth-top
	$(call equivalence_top,$(TOP)/equivalence,voq_top,$(TOP_NETLIST),$(TOP)/synth/stages,$(TOP_BLOCKS),$(TOP_RTL))

.PHONY: equivalence-top

# The top's routed netlist against its RTL, for each revision: once with registers free, and once register by
# register against the synthesized netlist, whose own run against the RTL is equivalence-top. In the metal
# revision this is the netlist that the spare-cell change left.
equivalence-routed-top: gds-eco-top synth-top
	$(call equivalence_routed_top,$(TOP)/equivalence_routed,voq_top,$(TOP_ECO_RESULTS)/6_final.v,$(TOP)/synth/stages,$(TOP_BLOCKS),$(TOP_RTL))

.PHONY: equivalence-routed-top

# The placed DEF that sign-off's early run reads.
early-partition: place-partition
	ls -l $(PARTITION)/voq_partition.placed.def

signoff-early-partition: early-partition
	signoff run $(PARTITION_SIGNOFF) --early $(PARTITION)/voq_partition.placed.def

# FLOORPLAN CHECK
# The target is the final revision's 52%; a band of 5 um of rows stands along every macro pin edge.
FLOORPLAN_CHECK = LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef" \
	  SETTINGS="$(PARTITION_CONFIG) flow/partition/floorplan.mk flow/partition/place.mk" \
	  MAX_UTILIZATION=0.52 MIN_PIN_BAND=5 \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place-partition
	DEF=$(PARTITION_RESULTS)/3_place.def $(FLOORPLAN_CHECK)

# The wrong floorplan must fail, and on each of the faults put into it.
check-floorplan-fails:
	mkdir -p $(PARTITION)
	! DEF=tests/cases/floorplan_wrong.def $(FLOORPLAN_CHECK) > $(PARTITION)/floorplan_wrong.log 2>&1
	for check in pin_layers supply_pins outline orientation halo south_edge bank_pair row_width pin_sides chains chain_cover \
	    spare_mix spare_fixed spare_ties spare_outputs spare_reach; do \
	  grep -q "^FAIL  $$check:" $(PARTITION)/floorplan_wrong.log || { echo "$$check did not fail"; exit 1; }; \
	done
	grep '^FAIL' $(PARTITION)/floorplan_wrong.log

# PARTITION VIEWS
# LEF and one timing view a corner of the placed partition, from constraints without driving cells.
views-partition: export NETLIST = $(PARTITION_NETLIST)
views-partition: export SDC = $(PARTITION_SDC)
views-partition: export SCAN_SDC = $(PARTITION_SCAN)
views-partition: place-partition
	mkdir -p $(PARTITION_VIEWS)
	grep -hv set_driving_cell $(PARTITION_SDC) $(PARTITION_SCAN) > $(PARTITION_VIEWS)/views.sdc
	for corner in slow fast typical; do \
	  $(STAGE) $(PARTITION_VIEWS)/$$corner.stamp $(PARTITION_VIEWS)/voq_partition_$$corner.lib \
	    $(PARTITION_RESULTS)/3_place.odb $(PARTITION_VIEWS)/views.sdc flow/common/write_views.tcl -- \
	    VIEW_CORNER=$$corner VIEW_STAGE=3_place VIEW_SDC=$(abspath $(PARTITION_VIEWS))/views.sdc VIEW_FOLDER=$(abspath $(PARTITION_VIEWS)) \
	    $(call layout_script,$(PARTITION_CONFIG),$(PARTITION),flow/common/write_views.tcl) '>' $(PARTITION_VIEWS)/$$corner.log '2>&1' || exit 1; \
	done

# TOP TARGETS
synth-top: views-partition
	mkdir -p $(TOP)
	$(STAGE) $(TOP)/synth.stamp $(TOP_NETLIST) \
	  $(TOP_RTL) constraints/voq_top_func.sdc tools/synth.tcl tools/tools.mk $(TOP_BLOCKS) -- \
	  $(call synthesize,voq_top,$(TOP)/synth,constraints/voq_top_func.sdc,$(TOP_RTL),$(TOP_BLOCKS))

# The placed DEF that sign-off's early run reads; it holds the scan ports that the constraints name.
early-top: place-top
	ls -l $(TOP_RESULTS)/3_place.def

signoff-early-top: early-top
	signoff run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.def

$(TOP_SDC): constraints/voq_top_func.sdc constraints/voq_top_flow.sdc
	mkdir -p $(@D)
	cat $^ > $@

place-top: export NETLIST = $(TOP_NETLIST)
place-top: export SDC = $(TOP_SDC)
place-top: export SCAN_SDC = $(TOP_SCAN)
place-top: export PARTITION_VIEWS := $(abspath $(PARTITION_VIEWS))
place-top: synth-top $(TOP_SDC)
	$(call place,TOP)

# TOP FLOORPLAN CHECK
TOP_FLOORPLAN_CHECK = TOP_LAYER=M7 MIN_WEST_MARGIN=14 MAX_CHANNEL=12 PARTITIONS=8 \
	  openroad -no_splash -exit scripts/check_top_floorplan.tcl
TECH_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

check-top-floorplan: place-top
	DEF=$(TOP_RESULTS)/3_place.def LEFS="$(TECH_LEFS) $(PARTITION_VIEWS)/voq_partition.lef" \
	  SETTINGS="$(TOP_CONFIG) flow/top/floorplan.mk flow/top/place.mk" $(TOP_FLOORPLAN_CHECK)

# The wrong top floorplan brings its own partition outline and settings, and must fail on every check but the count.
check-top-floorplan-fails:
	mkdir -p $(TOP)
	! DEF=tests/cases/top_floorplan_wrong.def LEFS="$(TECH_LEFS) tests/cases/top_floorplan_wrong.lef" \
	  SETTINGS=tests/cases/top_floorplan_wrong.mk $(TOP_FLOORPLAN_CHECK) > $(TOP)/floorplan_wrong.log 2>&1
	for check in layers pin_layers wire_layers orientation column west_margin pipe_order channels taps pin_sides pin_levels \
	    spare_mix spare_reach; do \
	  grep -q "^FAIL  $$check:" $(TOP)/floorplan_wrong.log || { echo "$$check did not fail"; exit 1; }; \
	done
	grep '^FAIL' $(TOP)/floorplan_wrong.log

# PICTURES
# The placed partition, and the north end of the placed top with the credit tracker, both without the supply
# grid, which would hide the cells.
IMAGES = build/images$(if $(SOURCE),/$(REVISION))

images: place-partition place-top
	mkdir -p $(IMAGES)
	DEF=$(PARTITION_RESULTS)/3_place.def LEFS="$(TECH_LEFS) $(PLATFORM_LEF)/fakeregfile_128x64.lef" IMAGE=$(IMAGES)/voq_partition_placed.png \
	  WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(IMAGES)/voq_partition_placed.log 2>&1
	DEF=$(TOP_RESULTS)/3_place.def LEFS="$(TECH_LEFS) $(PARTITION_VIEWS)/voq_partition.lef" IMAGE=$(IMAGES)/voq_top_placed.png \
	  WIDTH=780 AREA="0 600 193.32 766.26" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(IMAGES)/voq_top_placed.log 2>&1
	ls -l $(IMAGES)/*.png

# The routed top, whole die, from the final stage of its ECO: partitions, channels, the east spine and both
# bands. Supplies are left out, so that the signal layers over the partitions show.
images-routed: gds-eco-top
	mkdir -p $(IMAGES)
	DEF=$(TOP_ECO_RESULTS)/6_final.def LEFS="$(TECH_LEFS) $(TOP_ROUTE_VIEWS)/voq_partition.lef" IMAGE=$(IMAGES)/voq_top_routed.png \
	  WIDTH=260 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(IMAGES)/voq_top_routed.log 2>&1
	ls -l $(IMAGES)/voq_top_routed.png

.PHONY: images-routed

# CONTINUOUS INTEGRATION
# The sign-off command's function checks at both levels, both levels through placement, the equivalence of the
# placed partition and the synthesized top, sign-off's early run on both placed DEFs, and the floorplan checks of
# both levels. The final revision adds its function checks at both levels, its partition through placement,
# equivalence and the floorplan check, and its top's equivalence. The metal revision adds its top's function
# checks and the metal-only check's cases.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = function-partition function-top synth-partition place-partition equivalence-partition early-partition check-floorplan check-floorplan-fails \
	views-partition synth-top equivalence-top place-top early-top check-top-floorplan check-top-floorplan-fails \
	final-source function-partition-final function-top-final final-place-partition final-equivalence-partition early-partition-final final-check-floorplan \
	compare-def-fails final-equivalence-top metal1-source check-metal-only-fails function-top-metal1

# The steps run in groups side by side, each on its own cores: both layouts with their early runs, each top's
# function checks, and those of both partitions one after the other. The layout tools run eight threads on the
# three cores they are given, which slows only their own group.
CI_LAYOUT_CPUS    = 0-2
CI_TOP_FINAL_CPUS = 3-6
CI_TOP_BASE_CPUS  = 7-10
CI_PARTITION_CPUS = 11-14

ci:
	CI_STEPS="$(CI_STEPS)" CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) PARTITION_EARLY_DEF=$(PARTITION)/voq_partition.placed.def TOP_EARLY_DEF=$(TOP_RESULTS)/3_place.def \
	  CI_LAYOUT_CPUS=$(CI_LAYOUT_CPUS) CI_TOP_FINAL_CPUS=$(CI_TOP_FINAL_CPUS) CI_TOP_BASE_CPUS=$(CI_TOP_BASE_CPUS) \
	  CI_PARTITION_CPUS=$(CI_PARTITION_CPUS) scripts/ci.sh

# EXTRACTION WITH VIA RESISTANCE
# $(call extract,LEFS,STEM) reads STEM.def and writes STEM_vias.spef (see flow/common/extract.tcl).
extract = LEFS='"$(1)"' DEF=$(2).def SPEF=$(2)_vias.spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  RC_SETTINGS=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  openroad -no_splash -threads 4 -exit flow/common/extract.tcl '>' $(2)_vias.log '2>&1'

# PARTITION CLOCK TREE AND ROUTING
# Each stage keeps its database and a DEF, and runs again only when the content of its inputs changes. The
# stages after placement read route.mk, which adds their settings to the partition's own.
PARTITION_CPUS         = 0-7
PARTITION_ROUTE_CONFIG = flow/partition/route.mk
PARTITION_ROUTE_COMMON = $(PARTITION_COMMON) $(PARTITION_ROUTE_CONFIG) flow/partition/pin_access.tcl flow/common/parasitics_tree.tcl
PARTITION_CTS_HOOKS    = flow/common/clock_tree.tcl flow/common/clock_tree_repair.tcl flow/top/port_buffers.tcl $(PARTITION_SDC)
PARTITION_CTS_VIEWS    = $(PARTITION)/cts_views
PARTITION_ROUTED_VIEWS = $(PARTITION)/routed_views
PARTITION_STAGE        = taskset -c $(PARTITION_CPUS) $(STAGE)
partition_steps        = $(call layout,$(PARTITION_ROUTE_CONFIG),$(PARTITION),$(1))

.PHONY: cts-partition grt-partition route-partition gds-partition cts-views-partition routed-views-partition

cts-partition: export NETLIST = $(PARTITION_NETLIST)
cts-partition: export SDC = $(PARTITION_SDC)
cts-partition: export SCAN_SDC = $(PARTITION_SCAN)
cts-partition: place-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/4_cts.stamp $(PARTITION_RESULTS)/4_cts.def \
	  $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc $(PARTITION_ROUTE_COMMON) $(PARTITION_CTS_HOOKS) -- \
	  $(call partition_steps,4_1_cts 4_cts)

grt-partition: export NETLIST = $(PARTITION_NETLIST)
grt-partition: export SDC = $(PARTITION_SDC)
grt-partition: export SCAN_SDC = $(PARTITION_SCAN)
grt-partition: cts-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_1_grt.stamp $(PARTITION_RESULTS)/5_1_grt.def \
	  $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/4_cts.sdc $(PARTITION_ROUTE_COMMON) -- \
	  $(call partition_steps,5_1_grt)
	grep -h -A12 'Final congestion report' $(PARTITION)/logs/asap7/voq_partition/base/5_1_grt.log | tail -12
	REPORT_STAGE=5_1_grt $(call layout_script,$(PARTITION_ROUTE_CONFIG),$(PARTITION),flow/common/report_stage_timing.tcl) \
	  > $(PARTITION)/grt_timing.log 2>&1
	head -4 $(PARTITION_REPORTS)/5_1_grt_corners.rpt

route-partition: export NETLIST = $(PARTITION_NETLIST)
route-partition: export SDC = $(PARTITION_SDC)
route-partition: export SCAN_SDC = $(PARTITION_SCAN)
route-partition: grt-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_2_route.stamp $(PARTITION_RESULTS)/5_2_route.def \
	  $(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_RESULTS)/5_1_grt.sdc $(PARTITION_ROUTE_COMMON) -- \
	  $(call partition_steps,5_2_route)
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_route.stamp $(PARTITION_RESULTS)/5_route.def \
	  $(PARTITION_RESULTS)/5_2_route.odb $(PARTITION_RESULTS)/5_1_grt.sdc $(PARTITION_ROUTE_COMMON) -- \
	  $(call partition_steps,5_3_fillcell 5_route.sdc 5_route)

# The final database, its DEF and netlist, the extracted parasitics and the GDS with the macros left empty.
gds-partition: export NETLIST = $(PARTITION_NETLIST)
gds-partition: export SDC = $(PARTITION_SDC)
gds-partition: export SCAN_SDC = $(PARTITION_SCAN)
gds-partition: route-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/6_final.stamp $(PARTITION_RESULTS)/6_final.def \
	  $(PARTITION_RESULTS)/5_route.odb $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_ROUTE_COMMON) -- \
	  $(call partition_steps,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/6_final.gds.stamp $(PARTITION_RESULTS)/6_final.gds \
	  $(PARTITION_RESULTS)/6_final.def $(PARTITION_ROUTE_COMMON) -- \
	  $(call partition_steps,gds)
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/6_final_vias.stamp $(PARTITION_RESULTS)/6_final_vias.spef \
	  $(PARTITION_RESULTS)/6_final.def flow/common/extract.tcl -- \
	  $(call extract,$(TECH_LEFS) $(PLATFORM_LEF)/fakeregfile_128x64.lef,$(PARTITION_RESULTS)/6_final)
	REPORT_STAGE=6_final $(call layout_script,$(PARTITION_ROUTE_CONFIG),$(PARTITION),flow/common/report_stage_timing.tcl) \
	  > $(PARTITION)/final_timing.log 2>&1
	head -4 $(PARTITION_REPORTS)/6_final_corners.rpt

# The partition's LEF and timing views after the tree and after routing, one corner a session, from constraints
# without driving cells. Those after the tree let the top build its own tree before the partition is routed.
partition_views = mkdir -p $(2) && \
	grep -hv set_driving_cell $(PARTITION_SDC) $(PARTITION_SCAN) > $(2)/views.sdc && \
	for corner in slow fast typical; do \
	  $(PARTITION_STAGE) $(2)/$$corner.stamp $(2)/voq_partition_$$corner.lib \
	    $(PARTITION_RESULTS)/$(1).odb $(wildcard $(PARTITION_RESULTS)/$(1).spef $(PARTITION_RESULTS)/$(1)_vias.spef) $(2)/views.sdc \
	    flow/common/write_routed_views.tcl -- \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(1) VIEW_SDC=$(abspath $(2))/views.sdc VIEW_FOLDER=$(abspath $(2)) \
	    $(call layout_script,$(PARTITION_ROUTE_CONFIG),$(PARTITION),flow/common/write_routed_views.tcl) '>' $(2)/$$corner.log '2>&1' || exit 1; \
	done

cts-views-partition: export NETLIST = $(PARTITION_NETLIST)
cts-views-partition: export SDC = $(PARTITION_SDC)
cts-views-partition: export SCAN_SDC = $(PARTITION_SCAN)
cts-views-partition: cts-partition
	$(call partition_views,4_cts,$(PARTITION_CTS_VIEWS))

routed-views-partition: export NETLIST = $(PARTITION_NETLIST)
routed-views-partition: export SDC = $(PARTITION_SDC)
routed-views-partition: export SCAN_SDC = $(PARTITION_SCAN)
routed-views-partition: gds-partition
	$(call partition_views,6_final,$(PARTITION_ROUTED_VIEWS))

# TOP CLOCK TREE AND ROUTING
# The stages after placement read the partition's views from after its tree, or from after routing once they
# exist, and route.mk, which adds their settings to the top's own.
TOP_CPUS         = 7-14
TOP_ROUTE_CONFIG = flow/top/route.mk
TOP_ROUTE_VIEWS  = $(if $(wildcard $(PARTITION_ROUTED_VIEWS)/voq_partition_fast.lib),$(PARTITION_ROUTED_VIEWS),$(PARTITION_CTS_VIEWS))
TOP_ROUTE_COMMON = $(TOP_CONFIG) $(TOP_SCAN) flow/common/parasitics.tcl flow/common/parasitics_tree.tcl $(TOP_ROUTE_CONFIG) flow/common/pin_tracks.tcl \
                   flow/top/spine_capacity.tcl \
                   $(foreach corner,slow fast,$(TOP_ROUTE_VIEWS)/voq_partition_$(corner).lib)
TOP_CTS_HOOKS    = flow/top/clock_trunk.tcl flow/common/clock_tree_repair.tcl $(TOP_SDC) constraints/voq_top_flow_tree.sdc
TOP_STAGE        = taskset -c $(TOP_CPUS) $(STAGE)
top_steps        = $(call layout,$(TOP_ROUTE_CONFIG),$(TOP),$(1))
TOP_ROUTE_ENV    = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SCAN_SDC=$(TOP_SCAN) PARTITION_VIEWS=$(abspath $(TOP_ROUTE_VIEWS)) \
                   PARTITION_GDS=$(abspath $(PARTITION_RESULTS))/6_final.gds

.PHONY: cts-top grt-top route-top gds-top

# The tree and everything after it read the partition's routed views.
cts-top: place-top routed-views-partition
	$(TOP_STAGE) $(TOP_RESULTS)/4_cts.stamp $(TOP_RESULTS)/4_cts.def \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_ROUTE_COMMON) $(TOP_CTS_HOOKS) -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,4_1_cts 4_cts)

grt-top: cts-top
	$(TOP_STAGE) $(TOP_RESULTS)/5_1_grt.stamp $(TOP_RESULTS)/5_1_grt.def \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,5_1_grt)
	grep -h -A12 'Final congestion report' $(TOP)/logs/asap7/voq_top/base/5_1_grt.log | tail -12
	$(TOP_ROUTE_ENV) REPORT_STAGE=5_1_grt $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP),flow/common/report_stage_timing.tcl) \
	  > $(TOP)/grt_timing.log 2>&1
	head -4 $(TOP_REPORTS)/5_1_grt_corners.rpt

route-top: grt-top
	$(TOP_STAGE) $(TOP_RESULTS)/5_2_route.stamp $(TOP_RESULTS)/5_2_route.def \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,5_2_route)
	$(TOP_STAGE) $(TOP_RESULTS)/5_route.stamp $(TOP_RESULTS)/5_route.def \
	  $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,5_3_fillcell 5_route.sdc 5_route)

# The final database, its DEF and netlist, and the GDS with the routed partition merged in.
gds-top: route-top gds-partition
	$(TOP_STAGE) $(TOP_RESULTS)/6_final.stamp $(TOP_RESULTS)/6_final.def \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ROUTE_COMMON) flow/top/grid_rc.tcl -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	$(TOP_STAGE) $(TOP_RESULTS)/6_final.gds.stamp $(TOP_RESULTS)/6_final.gds \
	  $(TOP_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_steps,gds)

# TOP ECO
# One round of timing repair on the routed top with its extracted parasitics, in a folder of its own. The
# repaired database there is the input of the final stages, which give the extracted timing, the DEF and the GDS.
TOP_ECO         = $(FLOW)/voq_top_eco
TOP_ECO_RESULTS = $(TOP_ECO)/results/asap7/voq_top/base
TOP_ECO_REPORTS = $(TOP_ECO)/reports/asap7/voq_top/base
top_eco_steps   = $(call layout,$(TOP_ROUTE_CONFIG),$(TOP_ECO),$(1))

.PHONY: eco-top gds-eco-top

eco-top: route-top
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_before_eco.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route_before_eco.sdc
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/5_route.stamp $(TOP_ECO_RESULTS)/5_route.odb \
	  $(TOP_ECO_RESULTS)/5_route_before_eco.odb $(TOP_ECO_RESULTS)/5_route_before_eco.sdc $(TOP_ROUTE_COMMON) flow/top/eco.tcl flow/top/port_buffers.tcl flow/common/extract.tcl -- \
	  $(TOP_ROUTE_ENV) $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/top/eco.tcl) '>' $(TOP_ECO)/eco.log '2>&1'
	grep -h 'FLW-023\|Number of violations' $(TOP_ECO)/eco.log | tail -4

ifeq ($(METAL_REVISION),)
gds-eco-top: eco-top gds-partition
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final.stamp $(TOP_ECO_RESULTS)/6_final.def \
	  $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ROUTE_COMMON) flow/top/grid_rc.tcl -- \
	  $(TOP_ROUTE_ENV) $(call top_eco_steps,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final.gds.stamp $(TOP_ECO_RESULTS)/6_final.gds \
	  $(TOP_ECO_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_eco_steps,gds)
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final_vias.stamp $(TOP_ECO_RESULTS)/6_final_vias.spef \
	  $(TOP_ECO_RESULTS)/6_final.def $(TOP_ROUTE_VIEWS)/voq_partition.lef flow/common/extract.tcl -- \
	  $(call extract,$(TECH_LEFS) $(TOP_ROUTE_VIEWS)/voq_partition.lef,$(TOP_ECO_RESULTS)/6_final)
	$(TOP_ROUTE_ENV) REPORT_STAGE=6_final $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/common/report_stage_timing.tcl) \
	  > $(TOP_ECO)/final_timing.log 2>&1
	head -4 $(TOP_ECO_REPORTS)/6_final_corners.rpt
else
gds-eco-top: gds-metal1
endif

# METAL REVISION
# metal1 is the final's routed top with the spare cells of flow/top/metal1.tcl rewired and the changed nets
# routed again (make metal1-TARGET runs a target for it). Its folder takes the place of an ECO folder, with the
# final stages, DEF, GDS and parasitics, so that the checks and the hand-off read it as they read the final's.
FINAL_TOP_ECO_RESULTS = build/flow/final/voq_top_eco/results/asap7/voq_top/base

.PHONY: gds-metal1

gds-metal1: synth-top $(TOP_SDC)
	$(if $(METAL_REVISION),,$(error gds-metal1 serves the metal revision alone: make metal1-gds-eco-top))
	$(MAKE) --no-print-directory REVISION=final gds-eco-top
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	cp $(FINAL_TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final_before_metal1.odb
	cp $(FINAL_TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final_before_metal1.sdc
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_1_fill.stamp $(TOP_ECO_RESULTS)/6_1_fill.odb \
	  $(TOP_ECO_RESULTS)/6_final_before_metal1.odb $(TOP_ECO_RESULTS)/6_final_before_metal1.sdc $(TOP_ROUTE_COMMON) flow/top/metal1.tcl -- \
	  $(TOP_ROUTE_ENV) $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/top/metal1.tcl) '>' $(TOP_ECO)/metal1.log '2>&1'
	grep -h 'FLW-024\|Number of violations' $(TOP_ECO)/metal1.log | tail -30
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final.stamp $(TOP_ECO_RESULTS)/6_final.def \
	  $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ROUTE_COMMON) flow/top/grid_rc.tcl -- \
	  $(TOP_ROUTE_ENV) $(call top_eco_steps,6_final.sdc 6_report)
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final.gds.stamp $(TOP_ECO_RESULTS)/6_final.gds \
	  $(TOP_ECO_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds $(TOP_ROUTE_COMMON) -- \
	  $(TOP_ROUTE_ENV) $(call top_eco_steps,gds)
	$(TOP_STAGE) $(TOP_ECO_RESULTS)/6_final_vias.stamp $(TOP_ECO_RESULTS)/6_final_vias.spef \
	  $(TOP_ECO_RESULTS)/6_final.def $(TOP_ROUTE_VIEWS)/voq_partition.lef flow/common/extract.tcl -- \
	  $(call extract,$(TECH_LEFS) $(TOP_ROUTE_VIEWS)/voq_partition.lef,$(TOP_ECO_RESULTS)/6_final)
	$(TOP_ROUTE_ENV) REPORT_STAGE=6_final $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/common/report_stage_timing.tcl) \
	  > $(TOP_ECO)/final_timing.log 2>&1
	head -4 $(TOP_ECO_REPORTS)/6_final_corners.rpt
	awk '/^func/ { found++; if ($$5 < 0 || $$12 < 0) bad = 1 } END { exit (bad || found != 2) }' $(TOP_ECO_REPORTS)/6_final_corners.rpt || \
	  { echo "metal1: negative or missing slack after the change"; exit 1; }
	$(TOP_ROUTE_ENV) REPORT_STAGE=6_final ENDPOINT_REPORT=$(abspath $(TOP_ECO))/endpoints_final.rpt \
	  $(call layout_script,$(TOP_ROUTE_CONFIG),build/flow/final/voq_top_eco,flow/common/report_endpoints.tcl) > $(TOP_ECO)/endpoints_final.log 2>&1
	$(TOP_ROUTE_ENV) REPORT_STAGE=6_final ENDPOINT_REPORT=$(abspath $(TOP_ECO))/endpoints_metal1.rpt \
	  $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/common/report_endpoints.tcl) > $(TOP_ECO)/endpoints_metal1.log 2>&1
	python3 scripts/compare_endpoints.py $(TOP_ECO)/endpoints_final.rpt $(TOP_ECO)/endpoints_metal1.rpt 0.5 > $(TOP_ECO)/endpoint_changes.txt
	head -8 $(TOP_ECO)/endpoint_changes.txt

# DEPARTURE LANES
# Worst slack of each pipe's departure paths on the final top, with the flow's parasitics or, given
# LANE_SPEF, with another extraction such as sign-off's, and on the top at global routing.
LANE_SPEF ?=
lanes = $(TOP_ROUTE_ENV) REPORT_STAGE=$(2) LANE_SPEF=$(abspath $(LANE_SPEF)) LANE_REPORT=$(abspath $(1))/departure_lanes_$(2).rpt \
	  $(call layout_script,$(TOP_ROUTE_CONFIG),$(1),flow/top/report_lanes.tcl) > $(1)/departure_lanes_$(2).log 2>&1 && \
	  cat $(1)/departure_lanes_$(2).rpt

departure-lanes:
	$(call lanes,$(TOP_ECO),6_final)

departure-lanes-grt:
	$(call lanes,$(TOP),5_1_grt)

.PHONY: departure-lanes departure-lanes-grt

# FEED POINTS OF THE IR-DROP CHECKS
# The top is fed from bumps on a 40 um pitch for each rail, with 16 um pads, and each partition at the via
# stacks where the top's M7 straps cross its M6 pins. Both lists are written into the sign-off configurations
# from the routed top, and a change shows as a difference in those files.
power-sources: gds-eco-top
	LEFS="$(TECH_LEFS) $(PARTITION_ROUTED_VIEWS)/voq_partition.lef" TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def \
	  PARTITION_MASTER=voq_partition BUMP_PITCH=40 BUMP_PAD=16 BUMP_FIRST=20 \
	  TOP_CONFIG=$(TOP_SIGNOFF) PARTITION_CONFIG=$(PARTITION_SIGNOFF) \
	  openroad -no_splash -exit scripts/power_sources.tcl

.PHONY: power-sources

# OWN CHECKS
# Scan shift, reset from X, SLVT share and flat timing. They read the placed netlists and DEFs unless the CHECK_*
# variables name later ones; flat timing estimates parasitics from the databases unless both SPEF files are given.
CHECK_PARTITION_NETLIST ?= $(PARTITION)/voq_partition.placed.v
CHECK_TOP_NETLIST       ?= $(TOP)/voq_top.placed.v
CHECK_PARTITION_DEF     ?= $(PARTITION)/voq_partition.placed.def
CHECK_TOP_DEF           ?= $(TOP_RESULTS)/3_place.def
CHECK_PARTITION_ODB     ?= $(PARTITION_RESULTS)/3_place.odb
CHECK_TOP_ODB           ?= $(TOP_RESULTS)/3_place.odb
CHECK_PARTITION_SPEF    ?=
CHECK_TOP_SPEF          ?=
SLVT_LIMIT              = 32

KIT_LIBERTY         = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty         = $(foreach vt,$(2),$(foreach group,AO OA INVBUF SIMPLE SEQ,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
CELL_MODELS         = $(CELL_FOLDER)/asap7_L.v $(CELL_FOLDER)/asap7_SL.v
REGISTER_FILE_MODEL = tb/models/fakeregfile_128x64.v
CELL_FOLDER         = build/own_checks/cells

.PHONY: own-checks scan-shift scan-shift-partition scan-shift-top scan-shift-fails reset-x reset-x-partition reset-x-top reset-x-fails
.PHONY: vt-share vt-share-partition vt-share-top vt-share-fails flat-timing flat-timing-fails floorplan-targets top-ir top-ir-fails

# The kit has Verilog models for RVT alone, so the LVT and SLVT models come from the typical Liberty.
$(CELL_FOLDER)/asap7_%.v: checks/cell_models.py
	mkdir -p $(@D)
	python3 checks/cell_models.py $@ $(call kit_liberty,TT,$*VT)

$(TOP)/voq_top.placed.v: $(TOP_RESULTS)/3_place.odb
	$(call write_netlist,$<,$@)

# SCAN SHIFT
# $(call scan_shift,FOLDER,TOP,NETLISTS,DEFINES)
scan_shift = mkdir -p $(OWN)/$(1) && \
	python3 checks/scan_chains.py $(2) $(OWN)/$(1)/chains.svh $(3) > $(OWN)/$(1)/chains.log 2>&1; status=$$?; \
	cat $(OWN)/$(1)/chains.log; [ $$status = 0 ] && \
	{ $(call simulate,$(OWN)/$(1),scan_shift_tb,$(CELL_MODELS) $(REGISTER_FILE_MODEL) $(3) checks/scan_shift_tb.sv,$(4),$(OWN)/$(1)); \
	  status=$$?; grep -h 'flops\|chains shift' $(OWN)/$(1)/run.log; [ $$status = 0 ] || tail -5 $(OWN)/$(1)/run.log; \
	  [ $$status = 0 ] && grep -q 'chains shift intact' $(OWN)/$(1)/run.log; }

scan-shift-partition: $(CELL_MODELS) $(CHECK_PARTITION_NETLIST)
	$(call scan_shift,scan_partition,voq_partition,$(CHECK_PARTITION_NETLIST))

# The top's chains pass through the partitions, so the partition's netlist is read below the top's.
scan-shift-top: $(CELL_MODELS) $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	$(call scan_shift,scan_top,voq_top,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),TOP)

scan-shift: scan-shift-partition scan-shift-top

# Chain 2 of the case never shifts, and only that chain may fail.
scan-shift-fails: $(CELL_MODELS)
	! { $(call scan_shift,scan_fails,voq_partition,tests/cases/scan_stuck_chain.v); }
	grep -q 'chain 2: 2 flops traced, first known bit after no shifts' $(OWN)/scan_fails/run.log
	! grep -q 'chain [013]: 2 flops traced' $(OWN)/scan_fails/run.log

# RESET FROM X
# $(call reset_x,FOLDER,FILES,DEFINES)
reset_x = mkdir -p $(OWN)/$(1) && \
	{ $(call simulate,$(OWN)/$(1),reset_x_tb,$(CELL_MODELS) $(REGISTER_FILE_MODEL) $(2) checks/reset_x_tb.sv,$(3)); \
	  status=$$?; grep -h 'unknown in\|had not risen\|outputs known' $(OWN)/$(1)/run.log; [ $$status = 0 ] || tail -5 $(OWN)/$(1)/run.log; \
	  [ $$status = 0 ] && grep -q 'control outputs known' $(OWN)/$(1)/run.log; }

reset-x-partition: $(CELL_MODELS) $(CHECK_PARTITION_NETLIST)
	$(call reset_x,reset_partition_rtl,$(PARTITION_RTL),)
	$(call reset_x,reset_partition_netlist,$(CHECK_PARTITION_NETLIST),NETLIST)

reset-x-top: $(CELL_MODELS) $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	$(call reset_x,reset_top_rtl,$(sort $(PARTITION_RTL) $(TOP_RTL)),TOP)
	$(call reset_x,reset_top_netlist,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),TOP NETLIST)

reset-x: reset-x-partition reset-x-top

# The case takes the reset off the partition's done flag, which init_done and arr_ready follow.
reset-x-fails: $(CELL_MODELS)
	rm -rf $(OWN)/reset_fails && mkdir -p $(OWN)/reset_fails/copy
	cp --parents $(PARTITION_RTL) $(OWN)/reset_fails/copy
	patch -d $(OWN)/reset_fails/copy -p1 < tests/cases/reset_x_done.patch
	! { $(call reset_x,reset_fails,$(addprefix $(OWN)/reset_fails/copy/,$(PARTITION_RTL)),); }
	grep -q 'init_done unknown' $(OWN)/reset_fails/run.log
	grep -q 'arr_ready unknown' $(OWN)/reset_fails/run.log

# FLOORPLAN TARGETS ON THE LAYOUTS GIVEN
# The same floorplan checks as in CI, on the DEFs that the CHECK_* variables name: utilization, keep-outs, pin
# sides, macro orientation, channels, chains and routing layers of the routed layouts.
CHECK_PARTITION_LEF ?= $(PARTITION_VIEWS)/voq_partition.lef

# In the metal revision the spares that the change took are listed, and only the others must stay tied.
USED_SPARES = $(if $(METAL_REVISION),$(shell cut -d' ' -f1 $(TOP_ECO_RESULTS)/metal1_spares.txt 2>/dev/null))

floorplan-targets: $(CHECK_PARTITION_DEF) $(CHECK_TOP_DEF)
	DEF=$(CHECK_PARTITION_DEF) $(FLOORPLAN_CHECK)
	DEF=$(CHECK_TOP_DEF) LEFS="$(TECH_LEFS) $(CHECK_PARTITION_LEF)" SPARES_USED="$(USED_SPARES)" \
	  SETTINGS="$(TOP_CONFIG) flow/top/floorplan.mk flow/top/place.mk" $(TOP_FLOORPLAN_CHECK)

# TOP IR DROP
# Sign-off feeds each partition at 14 points on its centre line. Here every partition is replaced by loads on the
# via stacks where the top's M7 straps reach its M6 pins, with equal shares of the partition's power, and the grid
# is fed at the bumps that a sources file lists. The powers are those of the last sign-off runs. The case keeps
# the first bump of each rail and must fail on the drop.
CHECK_TOP_IR_DEF ?= $(TOP_ECO_RESULTS)/6_final.def
CHECK_TOP_POWER  ?= build/signoff/voq_top-$(REVISION)/power/instances.tsv
TOP_IR = LEFS="$(TECH_LEFS) $(PARTITION_ROUTED_VIEWS)/voq_partition.lef" TOP_DEF=$(CHECK_TOP_IR_DEF) \
	PARTITION_MASTER=voq_partition PARTITION_REPORT=build/signoff/voq_partition-$(if $(METAL_REVISION),final,$(REVISION))/report.json \
	INSTANCE_POWER=$(CHECK_TOP_POWER) \
	RC_FILES="$(FLOW_HOME)/platforms/asap7/setRC.tcl flow/top/grid_rc.tcl" SUPPLY=0.7 \
	LIMIT=$(shell sed -n 's/^ir_drop_pct *= *//p' signoff/voq_top.limits.toml) THREADS=4 \
	openroad -no_splash -exit checks/top_ir.tcl

top-ir:
	mkdir -p $(OWN)/top_ir
	SOURCES=$(TOP_SIGNOFF) OUTPUT=$(OWN)/top_ir $(TOP_IR) > $(OWN)/top_ir/run.log 2>&1; status=$$?; \
	  grep -h '^VDD \|^VSS \|^power\|top IR drop\|^Error\|ERROR' $(OWN)/top_ir/run.log; exit $$status

top-ir-fails:
	mkdir -p $(OWN)/top_ir/one_bump
	! SOURCES=tests/cases/top_ir_sources_one_bump.toml OUTPUT=$(OWN)/top_ir/one_bump $(TOP_IR) > $(OWN)/top_ir/one_bump/run.log 2>&1
	grep '^FAIL top IR drop' $(OWN)/top_ir/one_bump/run.log

# SLVT SHARE
vt-share-partition: $(CHECK_PARTITION_DEF)
	tclsh checks/vt_share.tcl $(SLVT_LIMIT) $(CHECK_PARTITION_DEF)

# The top counts its own cells, and those of every partition copy with them.
vt-share-top: $(CHECK_TOP_DEF) $(CHECK_PARTITION_DEF)
	tclsh checks/vt_share.tcl $(SLVT_LIMIT) $(CHECK_TOP_DEF) voq_partition=$(CHECK_PARTITION_DEF)

vt-share: vt-share-partition vt-share-top

vt-share-fails:
	mkdir -p $(OWN)
	! tclsh checks/vt_share.tcl $(SLVT_LIMIT) tests/cases/vt_share_heavy.def > $(OWN)/vt_share_fails.log 2>&1
	grep -q '^FAIL .*44.4%' $(OWN)/vt_share_fails.log

# FLAT TIMING
# Each corner and mode is a session of its own. Without SPEF the clocks stay ideal, as before the tree.
FLAT_RUNS        = slow-func slow-shift fast-func fast-shift
FLAT_LIBERTY     = $(call kit_liberty,$(if $(findstring slow,$(1)),SS,FF),LVT SLVT) $(KIT_LIBERTY)/fakeregfile_128x64.lib
FLAT_SDC_func    = constraints/voq_top_func.sdc constraints/voq_top_scan.sdc
FLAT_SDC_shift   = constraints/voq_top_shift.sdc constraints/voq_top_scan.sdc
FLAT_PARASITICS  = $(if $(CHECK_TOP_SPEF),extracted,estimated)
FLAT_CLOCKS      = $(if $(CHECK_TOP_SPEF),propagated,ideal)
FLAT_TOP_SPEF    = $(or $(CHECK_TOP_SPEF),$(OWN)/timing/voq_top.estimated.spef)
FLAT_BLOCK_SPEF  = $(or $(CHECK_PARTITION_SPEF),$(OWN)/timing/voq_partition.estimated.spef)

# $(call flat_timing,RUN,EXTRA SDC)
flat_timing = LIBERTY="$(call FLAT_LIBERTY,$(1))" CORNER=$(word 1,$(subst -, ,$(1))) MODE=$(word 2,$(subst -, ,$(1))) \
	SDC="$(FLAT_SDC_$(word 2,$(subst -, ,$(1)))) $(2)" PARASITICS=$(FLAT_PARASITICS) CLOCKS=$(FLAT_CLOCKS) \
	PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	PARTITION_SPEF=$(FLAT_BLOCK_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) $(call timing_session,checks/flat_timing.tcl)

$(OWN)/timing/voq_%.estimated.spef: checks/estimate_parasitics.tcl
	mkdir -p $(@D)
	LIBERTY="$(call FLAT_LIBERTY,slow)" ODB=$(CHECK_$(if $(findstring top,$*),TOP,PARTITION)_ODB) SPEF=$@ \
	  $(call timing_session,checks/estimate_parasitics.tcl) > $@.log 2>&1

$(OWN)/timing/voq_top.estimated.spef: $(CHECK_TOP_ODB)
$(OWN)/timing/voq_partition.estimated.spef: $(CHECK_PARTITION_ODB)

flat-timing: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF)
	@$(if $(filter 1,$(words $(CHECK_TOP_SPEF) $(CHECK_PARTITION_SPEF))),echo "CHECK_TOP_SPEF and CHECK_PARTITION_SPEF go together"; exit 1,true)
	@echo "$(FLAT_PARASITICS) parasitics: $(FLAT_TOP_SPEF), $(FLAT_BLOCK_SPEF)"
	@mkdir -p $(OWN)/timing
	@$(foreach run,$(FLAT_RUNS),$(call flat_timing,$(run)) > $(OWN)/timing/$(run).log 2>&1; echo $$? > $(OWN)/timing/$(run).status;)
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(OWN)/timing/$$run.log; grep -h 'WNS' $$log; \
	  if [ "$$(cat $(OWN)/timing/$$run.status)" = 0 ] && grep -q '^PASS flat timing' $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed

# The case's uncertainty must fail setup at the slow corner.
flat-timing-fails: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF)
	! $(call flat_timing,slow-func,tests/cases/flat_timing_tight.sdc) > $(OWN)/timing/fails.log 2>&1
	grep -h 'setup WNS' $(OWN)/timing/fails.log
	grep -q '^FAIL flat timing at slow in func' $(OWN)/timing/fails.log

# OUTLINE, PINS AND MACROS AGAINST THE BASE
# The final revision's routed layouts against the base's, at both levels. The case moves the die edge, a pin and
# a macro's orientation, and must fail on each.
BASE_PARTITION_DEF = build/flow/voq_partition/results/asap7/voq_partition/base/6_final.def
BASE_TOP_DEF       = build/flow/voq_top_eco/results/asap7/voq_top/base/6_final.def

.PHONY: compare-def compare-def-fails

compare-def: $(CHECK_PARTITION_DEF) $(CHECK_TOP_DEF)
	python3 scripts/compare_def.py $(BASE_PARTITION_DEF) $(CHECK_PARTITION_DEF) fakeregfile_128x64
	python3 scripts/compare_def.py $(BASE_TOP_DEF) $(CHECK_TOP_DEF) voq_partition

compare-def-fails:
	mkdir -p $(OWN)
	! python3 scripts/compare_def.py tests/cases/def_compare_reference.def tests/cases/def_compare_moved.def \
	  fakeregfile_128x64 > $(OWN)/compare_def_fails.log 2>&1
	for item in die "pin shapes" macros; do grep -q "^FAIL  $$item:" $(OWN)/compare_def_fails.log || { echo "$$item did not fail"; exit 1; }; done
	grep '^FAIL' $(OWN)/compare_def_fails.log

# METAL-ONLY AGAINST THE FINAL REVISION
# The metal revision's routed top against the final's. Nothing but nets may change, and the nets whose pins
# changed are listed. The moved and added cases must fail on the components, and the rewired case must pass with
# its one spare input moved and one net rerouted.
METAL_REFERENCE_DEF ?= $(FINAL_TOP_ECO_RESULTS)/6_final.def
METAL_CHANGED_DEF   ?= $(TOP_ECO_RESULTS)/6_final.def

.PHONY: check-metal-only check-metal-only-fails

check-metal-only:
	python3 scripts/check_metal_only.py $(METAL_REFERENCE_DEF) $(METAL_CHANGED_DEF) voq_partition

check-metal-only-fails:
	mkdir -p $(OWN)
	for case in moved added; do \
	  ! python3 scripts/check_metal_only.py tests/cases/metal_only_reference.def tests/cases/metal_only_$$case.def \
	    voq_partition > $(OWN)/metal_only_$$case.log 2>&1 || { echo "$$case passed"; exit 1; }; \
	  grep -q '^FAIL  components:' $(OWN)/metal_only_$$case.log || { echo "$$case did not fail on components"; exit 1; }; \
	done
	python3 scripts/check_metal_only.py tests/cases/metal_only_reference.def tests/cases/metal_only_rewired.def \
	  voq_partition > $(OWN)/metal_only_rewired.log 2>&1
	grep -q '^PASS metal-only: 2 nets reconnected, 1 nets rerouted, 5 unchanged' $(OWN)/metal_only_rewired.log
	grep -h '^FAIL  components:' $(OWN)/metal_only_moved.log $(OWN)/metal_only_added.log

# ALL OWN CHECKS
# Each check runs whatever the others give, and its log stays in build/own_checks.
OWN_CHECKS = scan-shift reset-x vt-share flat-timing floorplan-targets top-ir equivalence-top equivalence-routed-top \
	$(if $(SOURCE),compare-def) $(if $(METAL_REVISION),check-metal-only)

own-checks:
	@mkdir -p $(OWN); failed=0; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check  $$(($$(date +%s) - start)) s  $(OWN)/$$check.log"; \
	done; exit $$failed

# SIGN-OFF
# Both levels from a clean checkout to GDS, the partition's routed views, a whole sign-off run of each level
# (the partition first, since the top's run asks for its pass), and the own checks on the routed netlists.
ROUTED_CHECKS = CHECK_PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v \
	CHECK_PARTITION_DEF=$(PARTITION_RESULTS)/6_final.def CHECK_TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def \
	CHECK_PARTITION_SPEF=$(PARTITION_RESULTS)/6_final_vias.spef CHECK_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final_vias.spef \
	CHECK_PARTITION_LEF=$(PARTITION_ROUTED_VIEWS)/voq_partition.lef

# make signoff runs the base, the final and the metal revision; make final-signoff the final and the metal
# revision, and make metal1-signoff the metal revision alone, which keeps the final's partition and its sign-off.
signoff: gds-partition routed-views-partition gds-eco-top
	$(if $(METAL_REVISION),,signoff run $(PARTITION_SIGNOFF) -D revision=$(REVISION) --record)
	signoff run $(TOP_SIGNOFF) -D revision=$(REVISION) -D views=routed_views --record
	$(MAKE) --no-print-directory own-checks $(ROUTED_CHECKS)
	$(if $(SOURCE),,$(MAKE) --no-print-directory final-signoff)
	$(if $(filter final,$(REVISION)),$(MAKE) --no-print-directory metal1-signoff)

# The own checks alone on the routed layouts, as the sign-off target runs them.
own-checks-routed: gds-partition routed-views-partition gds-eco-top
	$(MAKE) --no-print-directory own-checks $(ROUTED_CHECKS)

.PHONY: signoff own-checks-routed

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, gathered by revision for chip integration.
HANDOFF = build/handoff/$(REVISION)

# The top's own LEF and timing views, one corner a session, for chip integration. The typical corner is
# named here, since no layout step of the top uses it.
TOP_ROUTED_VIEWS  = $(TOP_ECO)/routed_views
TOP_TYPICAL_LIBS  = $(call kit_liberty,TT,LVT SLVT) $(abspath $(PARTITION_ROUTED_VIEWS))/voq_partition_typical.lib

routed-views-top: gds-eco-top $(TOP_SDC)
	mkdir -p $(TOP_ROUTED_VIEWS)
	grep -hv set_driving_cell $(TOP_SDC) $(TOP_SCAN) > $(TOP_ROUTED_VIEWS)/views.sdc
	for corner in slow fast typical; do \
	  $(TOP_STAGE) $(TOP_ROUTED_VIEWS)/$$corner.stamp $(TOP_ROUTED_VIEWS)/voq_top_$$corner.lib \
	    $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final_vias.spef $(TOP_ROUTED_VIEWS)/views.sdc flow/common/write_routed_views.tcl -- \
	    $(TOP_ROUTE_ENV) "TYPICAL_LIB_FILES=\"$(TOP_TYPICAL_LIBS)\"" \
	    VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_SDC=$(abspath $(TOP_ROUTED_VIEWS))/views.sdc \
	    VIEW_FOLDER=$(abspath $(TOP_ROUTED_VIEWS)) \
	    $(call layout_script,$(TOP_ROUTE_CONFIG),$(TOP_ECO),flow/common/write_routed_views.tcl) '>' $(TOP_ROUTED_VIEWS)/$$corner.log '2>&1' || exit 1; \
	done

.PHONY: routed-views-top

handoff: gds-partition routed-views-partition gds-eco-top routed-views-top
	mkdir -p $(HANDOFF)/voq_partition $(HANDOFF)/voq_top
	cp $(PARTITION_RESULTS)/6_final.gds $(HANDOFF)/voq_partition/voq_partition.gds
	cp $(PARTITION_RESULTS)/6_final.v $(HANDOFF)/voq_partition/voq_partition.v
	cp $(PARTITION_RESULTS)/6_final_vias.spef $(HANDOFF)/voq_partition/voq_partition.spef
	cp $(PARTITION_ROUTED_VIEWS)/voq_partition.lef $(PARTITION_ROUTED_VIEWS)/voq_partition_*.lib $(HANDOFF)/voq_partition/
	cp constraints/voq_partition_func.sdc constraints/voq_partition_shift.sdc constraints/voq_partition_scan.sdc $(HANDOFF)/voq_partition/
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/voq_top/voq_top.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF)/voq_top/voq_top.v
	cp $(TOP_ECO_RESULTS)/6_final_vias.spef $(HANDOFF)/voq_top/voq_top.spef
	cp $(TOP_ROUTED_VIEWS)/voq_top.lef $(TOP_ROUTED_VIEWS)/voq_top_*.lib $(HANDOFF)/voq_top/
	cp constraints/voq_top_func.sdc constraints/voq_top_shift.sdc constraints/voq_top_scan.sdc $(HANDOFF)/voq_top/
	cp $(PARTITION_REPORTS)/6_final_corners.rpt $(HANDOFF)/voq_partition/voq_partition_timing.rpt
	cp $(TOP_ECO_REPORTS)/6_final_corners.rpt $(HANDOFF)/voq_top/voq_top_timing.rpt
	ls -l $(HANDOFF)/voq_partition $(HANDOFF)/voq_top

.PHONY: handoff
