FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
# one thread count for every stage, since the placer and router repeat exactly
# only at a fixed count
FLOW_CORES ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RUN_STAGE = $(PYTHON) flow/scripts/run_stage.py

.PHONY: macro-liberty partition-netlist partition-synth partition-floorplan partition-place partition-picture \
	partition-cts partition-grt partition-route-only partition-route partition-final partition-cts-picture partition-routed-picture \
	partition-views top-netlist top-synth top-floorplan top-place top-picture

# macro Liberty without power
MACRO_LIBERTY_DIR = build/flow/liberty
PLATFORM_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 \
	fakeram_256x64 fakeram_256x128 fakeram7_256x32
MACRO_LIBERTY = $(MACROS:%=$(MACRO_LIBERTY_DIR)/%.lib)

macro-liberty:
	$(RUN_STAGE) --name $@ --stamp $(MACRO_LIBERTY_DIR)/inputs.sha256 \
		--input flow/scripts/strip_liberty_power.py $(MACROS:%=$(PLATFORM_LIBERTY_DIR)/%.lib) \
		--output $(MACRO_LIBERTY) -- \
		$(PYTHON) flow/scripts/strip_liberty_power.py --out $(MACRO_LIBERTY_DIR) \
		$(MACROS:%=$(PLATFORM_LIBERTY_DIR)/%.lib)

# one ORFS run of a level, with its work area under build/LEVEL
# -j1: the ORFS targets of one stage run in the order given, also under make -j
# The thread count goes by the environment, so that it stays out of the
# stage digests.
export NUM_CORES = $(FLOW_CORES)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	RTL_DIR=$(abspath $(RTL_DIR)) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)
results = build/$(1)/results/asap7/$(1)/base

RTL_DIR ?= rtl
PARTITION_RTL = $(RTL_DIR)/sme_pkg.sv $(sort $(wildcard $(RTL_DIR)/lib/*.sv $(RTL_DIR)/partition/*.sv))
TOP_RTL = $(RTL_DIR)/sme_pkg.sv $(filter-out $(RTL_DIR)/lib/sme_regfile_%,$(sort $(wildcard $(RTL_DIR)/lib/*.sv))) \
	$(sort $(wildcard $(RTL_DIR)/top/*.sv))
PARTITION_SDC ?= flow/constraints/sme_partition.sdc
TOP_SDC ?= flow/constraints/sme.sdc
SCAN_SCRIPTS = $(sort $(wildcard flow/scan/*))

PARTITION_RESULTS = $(call results,sme_partition)
PARTITION_SYNTH_NETLIST = $(PARTITION_RESULTS)/1_2_yosys.v
PARTITION_PLACED_ODB = $(PARTITION_RESULTS)/3_place.odb
TOP_RESULTS = $(call results,sme)
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb

SYNTH_SCRIPTS = flow/scripts/synth.tcl
PARTITION_FLOORPLAN_SCRIPTS = flow/scripts/partition_floorplan.tcl flow/scripts/floorplan_procs.tcl \
	flow/scripts/partition_pdn.tcl
TOP_FLOORPLAN_SCRIPTS = flow/scripts/top_floorplan.tcl flow/scripts/floorplan_procs.tcl \
	flow/scripts/top_pdn.tcl
PLACE_SCRIPTS = flow/scripts/place_checks.tcl flow/scripts/place_repair.tcl

# partition
# The netlist takes its clock period from ABC_CLOCK_PERIOD_IN_PS, so it does not
# depend on the SDC. A constraint change reruns only the database step.
partition-netlist: macro-liberty
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/1_netlist.sha256 \
		--input $(PARTITION_RTL) flow/sme_partition/synth.mk $(SYNTH_SCRIPTS) $(MACRO_LIBERTY) \
		--output $(PARTITION_SYNTH_NETLIST) -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-yosys-canonicalize do-yosys)

partition-synth: partition-netlist
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/1_synth.sha256 \
		--input $(PARTITION_SYNTH_NETLIST) $(PARTITION_SDC) flow/sme_partition/config.mk \
		flow/sme_partition/synth.mk \
		--output $(PARTITION_RESULTS)/1_synth.odb -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-1_synth)

partition-floorplan: partition-synth
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/2_floorplan.sha256 \
		--input $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_RESULTS)/1_synth.sdc \
		flow/sme_partition/config.mk $(PARTITION_FLOORPLAN_SCRIPTS) $(SCAN_SCRIPTS) \
		--output $(PARTITION_RESULTS)/2_floorplan.odb -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-floorplan)

partition-place: partition-floorplan
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/3_place.sha256 \
		--input $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.sdc \
		$(PARTITION_SDC) flow/sme_partition/config.mk $(PLACE_SCRIPTS) $(SCAN_SCRIPTS) \
		--output $(PARTITION_PLACED_ODB) -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-place)

# placement picture
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
picture = PICTURE_ODB=$(1) PICTURE_DEF=$(2:.png=.def) openroad -exit -no_splash -threads 1 \
		flow/scripts/export_def.tcl && \
	$(PYTHON_EXE) flow/scripts/render_layout.py --def $(2:.png=.def) --png $(2) \
		--lef $(CELL_LEFS) $(3)

partition-picture: partition-place
	$(call picture,$(PARTITION_PLACED_ODB),build/sme_partition/placed.png, \
		$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_LEF_DIR)/$(macro).lef))

# partition clock tree, routing and finishing
PARTITION_BACKEND = flow/sme_partition/config.mk flow/sme_partition/backend.mk
PARTITION_CTS_SCRIPTS = flow/scripts/partition_cts.tcl flow/scripts/post_cts.tcl
# The global-route hook is given on the command line, so that changing it
# reruns only the routing stages.
PARTITION_GRT_SCRIPT = flow/scripts/partition_grt.tcl
PARTITION_CTS_ODB = $(PARTITION_RESULTS)/4_cts.odb
PARTITION_GRT_ODB = $(PARTITION_RESULTS)/5_1_grt.odb
PARTITION_ROUTED_ODB = $(PARTITION_RESULTS)/5_route.odb
PARTITION_FINAL_ODB = $(PARTITION_RESULTS)/6_final.odb
PARTITION_GDS = $(PARTITION_RESULTS)/6_final.gds

partition-cts: partition-place
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/4_cts.sha256 \
		--input $(PARTITION_PLACED_ODB) $(PARTITION_RESULTS)/3_place.sdc $(PARTITION_SDC) \
		$(PARTITION_BACKEND) $(PARTITION_CTS_SCRIPTS) \
		--output $(PARTITION_CTS_ODB) $(PARTITION_RESULTS)/4_cts.sdc -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-cts)

partition-grt: partition-cts
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/5_1_grt.sha256 \
		--input $(PARTITION_CTS_ODB) $(PARTITION_RESULTS)/4_cts.sdc $(PARTITION_BACKEND) $(PARTITION_GRT_SCRIPT) \
		--output $(PARTITION_GRT_ODB) -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) \
		PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(PARTITION_GRT_SCRIPT) do-grt)

# The router's passes are capped: in partition_route_3 the fourteenth pass grew
# to 30 GB, and the default of 64 passes cannot end in a working session. The
# cap is on the command line so that it reruns only this stage. What the cap
# leaves stands in the report.
PARTITION_ROUTE_PASSES ?= 10
PARTITION_FILLED_ODB = $(PARTITION_RESULTS)/5_3_fillcell.odb
partition-route-only: partition-grt
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/5_3_fillcell.sha256 \
		--input $(PARTITION_GRT_ODB) $(PARTITION_RESULTS)/5_1_grt.sdc $(PARTITION_BACKEND) \
		--output $(PARTITION_FILLED_ODB) $(PARTITION_RESULTS)/5_route.sdc -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) \
		DETAILED_ROUTE_END_ITERATION=$(PARTITION_ROUTE_PASSES) \
		do-5_2_route do-5_3_fillcell do-5_route.sdc)

# hold repair on the routed database, with extracted parasitics
ROUTED_REPAIR_SCRIPT = flow/scripts/routed_repair.tcl
# A level's own clock edits on the extracted routing come as a fifth argument,
# and the scripts that they source as a sixth. A last step that runs in a
# session of its own on the repaired database comes as a seventh argument, and
# the scripts that it sources as an eighth.
routed_repair = $(RUN_STAGE) --name $(1)-route --stamp $(2)/5_route.sha256 \
	--input $(2)/5_3_fillcell.odb $(2)/5_route.sdc $(3) $(ROUTED_REPAIR_SCRIPT) flow/scripts/extract_spef.tcl \
	flow/scripts/macro_pin_opens.py $(5) $(6) $(7) $(8) \
	--output $(2)/5_route.odb -- \
	$(call $(4),run RUN_SCRIPT=$(CURDIR)/$(ROUTED_REPAIR_SCRIPT) RUN_LOG_NAME_STEM=5_4_repair \
	ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) ROUTED_REPAIR_PASSES=$(ROUTED_REPAIR_PASSES) \
	$(if $(5),ROUTED_CLOCK_TCL=$(CURDIR)/$(5)) $(if $(7),ROUTED_FIX_TCL=$(CURDIR)/$(7)))
ROUTED_HOLD_MARGIN = 6
ROUTED_REPAIR_PASSES = 10
partition_orfs = $(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) $(1))
partition-route: partition-route-only
	$(call routed_repair,partition,$(PARTITION_RESULTS),$(PARTITION_BACKEND),partition_orfs)

partition-final: partition-route
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_RESULTS)/6_final.sha256 \
		--input $(PARTITION_ROUTED_ODB) $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_BACKEND) \
		--output $(PARTITION_FINAL_ODB) $(PARTITION_GDS) -- \
		$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) do-finish do-gds)

partition-cts-picture: partition-cts
	$(call picture,$(PARTITION_CTS_ODB),build/sme_partition/cts.png, \
		$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_LEF_DIR)/$(macro).lef))

partition-routed-picture: partition-final
	$(call picture,$(PARTITION_FINAL_ODB),build/sme_partition/routed.png, \
		$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_LEF_DIR)/$(macro).lef))

# partition views for the top, one session a corner
# The views come from the final database, with the clock tree propagated and
# parasitics extracted from the routing.
PARTITION_VIEW_SOURCE ?= $(PARTITION_FINAL_ODB)
PARTITION_VIEW_STAGE ?= partition-final
PARTITION_VIEW_ROUTED ?= 1
# parasitics extracted from the routing, or estimated from the placement
PARTITION_VIEW_EXTRACT ?= $(PARTITION_VIEW_ROUTED)
PARTITION_VIEWS = build/sme_partition/views
PARTITION_LEF = $(PARTITION_VIEWS)/sme_partition.lef
PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/sme_partition_slow.lib
PARTITION_FAST_LIB = $(PARTITION_VIEWS)/sme_partition_fast.lib
PARTITION_TYPICAL_LIB = $(PARTITION_VIEWS)/sme_partition_typical.lib
PARTITION_SLOW_CLOCK = $(PARTITION_VIEWS)/sme_partition_slow.clock
view_stage = $(RUN_STAGE) --name partition-views-$(1) --stamp $(PARTITION_VIEWS)/$(1).sha256 \
	--input $(PARTITION_VIEW_SOURCE) $(PARTITION_SDC) flow/scripts/write_views.tcl $(MACRO_LIBERTY) \
	--output $(2) -- \
	$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_CORNER=$(1) VIEW_ODB=$(CURDIR)/$(PARTITION_VIEW_SOURCE) VIEW_DIR=$(CURDIR)/$(PARTITION_VIEWS) \
	VIEW_CLOCK_TREE=$(PARTITION_VIEW_ROUTED) VIEW_EXTRACT=$(PARTITION_VIEW_EXTRACT))

partition-views: $(PARTITION_VIEW_STAGE)
	$(call view_stage,slow,$(PARTITION_SLOW_LIB) $(PARTITION_SLOW_CLOCK) $(PARTITION_LEF))
	$(call view_stage,fast,$(PARTITION_FAST_LIB))
	$(call view_stage,typical,$(PARTITION_TYPICAL_LIB))

# top, with the partitions as hardened blocks
top_orfs = $(call orfs,sme,SDC_FILE=$(CURDIR)/$(TOP_SDC) PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) $(1))

top-netlist: macro-liberty partition-views
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/1_netlist.sha256 \
		--input $(TOP_RTL) flow/sme/config.mk $(SYNTH_SCRIPTS) $(MACRO_LIBERTY) \
		$(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) \
		--output $(TOP_SYNTH_NETLIST) -- \
		$(call top_orfs,do-yosys-canonicalize do-yosys)

top-synth: top-netlist
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/1_synth.sha256 \
		--input $(TOP_SYNTH_NETLIST) $(TOP_SDC) flow/sme/config.mk \
		--output $(TOP_RESULTS)/1_synth.odb -- \
		$(call top_orfs,do-1_synth)

top-floorplan: top-synth
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/2_floorplan.sha256 \
		--input $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
		flow/sme/config.mk $(TOP_FLOORPLAN_SCRIPTS) $(SCAN_SCRIPTS) \
		--output $(TOP_RESULTS)/2_floorplan.odb -- \
		$(call top_orfs,do-floorplan)

top-place: top-floorplan
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/3_place.sha256 \
		--input $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
		$(TOP_SDC) flow/sme/config.mk $(PLACE_SCRIPTS) flow/scripts/top_place_repair.tcl $(SCAN_SCRIPTS) \
		flow/scripts/top_scan_stitch.tcl flow/scripts/top_global_place.tcl flow/scripts/top_report_stage.tcl \
		--output $(TOP_PLACED_ODB) -- \
		$(call top_orfs,do-place)

top-picture: top-place
	$(call picture,$(TOP_PLACED_ODB),build/sme/placed.png,$(PARTITION_LEF) \
		$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_LEF_DIR)/$(macro).lef))
include flow/top.mk
