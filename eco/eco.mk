.PHONY: partition-b0-first partition-b0-extracted partition-b0

# b0 eco on the routed a0 databases
# The first round reads the a0 final database with the parasitics that the
# final report extracted from it, in the flow variant b0_first. The rounds on
# the extracted routing take its database and write 6_1_fill of the flow
# variant b0, from which the flow's own final report and GDS stages finish it.
B0_SDC = eco/constraints/b0.sdc
PARTITION_B0_FIRST_RESULTS = $(call results_variant,sme_partition,b0_first)
PARTITION_B0_RESULTS = $(call results_variant,sme_partition,b0)
results_variant = build/$(1)/results/asap7/$(1)/$(2)

# The start stage can be emptied on the command line to run the eco on a
# routed a0 database already in the build folder, and the first round to run
# the extracted rounds on a first-round database already there.
PARTITION_B0_START ?= partition-final
PARTITION_B0_FIRST ?= partition-b0-first

partition-b0-first: $(PARTITION_B0_START) macro-liberty
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_B0_FIRST_RESULTS)/6_1_fill.sha256 \
		--input $(PARTITION_FINAL_ODB) $(PARTITION_RESULTS)/6_final.spef $(PARTITION_SDC) $(B0_SDC) \
		$(PARTITION_BACKEND) eco/b0_start.tcl eco/partition_b0.tcl eco/b0_finish.tcl $(MACRO_LIBERTY) \
		--output $(PARTITION_B0_FIRST_RESULTS)/6_1_fill.odb $(PARTITION_B0_FIRST_RESULTS)/6_1_fill.sdc -- \
		$(call orfs,sme_partition,FLOW_VARIANT=b0_first run RUN_SCRIPT=$(CURDIR)/eco/partition_b0.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_ODB=$(CURDIR)/$(PARTITION_FINAL_ODB) \
		ECO_SPEF=$(CURDIR)/$(PARTITION_RESULTS)/6_final.spef \
		ECO_SDC='$(CURDIR)/$(PARTITION_SDC) $(CURDIR)/$(B0_SDC)' \
		DETAILED_ROUTE_END_ITERATION=$(PARTITION_ROUTE_PASSES))

# up to three rounds on the extracted routing, until no pin is over the limit
partition-b0-extracted: $(PARTITION_B0_FIRST) macro-liberty
	$(RUN_STAGE) --name $@ --stamp $(PARTITION_B0_RESULTS)/6_1_fill.sha256 \
		--input $(PARTITION_B0_FIRST_RESULTS)/6_1_fill.odb $(PARTITION_FINAL_ODB) $(PARTITION_SDC) $(B0_SDC) \
		$(PARTITION_BACKEND) eco/b0_extracted.tcl flow/scripts/extract_spef.tcl $(MACRO_LIBERTY) \
		--output $(PARTITION_B0_RESULTS)/6_1_fill.odb $(PARTITION_B0_RESULTS)/6_1_fill.sdc -- \
		$(call orfs,sme_partition,FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/b0_extracted.tcl \
		RUN_LOG_NAME_STEM=6_0_extracted ECO_ODB=$(CURDIR)/$(PARTITION_B0_FIRST_RESULTS)/6_1_fill.odb \
		ECO_A0_ODB=$(CURDIR)/$(PARTITION_FINAL_ODB) \
		ECO_SDC='$(CURDIR)/$(PARTITION_SDC) $(CURDIR)/$(B0_SDC)' \
		DETAILED_ROUTE_END_ITERATION=$(PARTITION_ROUTE_PASSES))

partition-b0: partition-b0-extracted
	$(RUN_STAGE) --name $@-final --stamp $(PARTITION_B0_RESULTS)/6_final.sha256 \
		--input $(PARTITION_B0_RESULTS)/6_1_fill.odb $(PARTITION_B0_RESULTS)/6_1_fill.sdc $(PARTITION_BACKEND) \
		--output $(PARTITION_B0_RESULTS)/6_final.odb $(PARTITION_B0_RESULTS)/6_final.gds -- \
		$(call orfs,sme_partition,FLOW_VARIANT=b0 do-6_report do-gds)

# the b0 sign-off's cell cap, from the a0 database that the eco starts on
PARTITION_ECO_CAP = build/sme_partition/eco_cap.toml
eco_cap_stage = $(RUN_STAGE) --name $(1)-eco-cap --stamp $(2:.toml=.sha256) \
	--input $(3) eco/write_eco_cap.tcl --output $(2) -- \
	env ECO_CAP_ODB=$(3) ECO_CAP_OUT=$(2) openroad -exit -no_splash -threads 1 eco/write_eco_cap.tcl

.PHONY: partition-eco-cap top-eco-cap
partition-eco-cap: $(PARTITION_B0_START)
	$(call eco_cap_stage,partition,$(PARTITION_ECO_CAP),$(PARTITION_FINAL_ODB))

# partition views of the b0 database for the top, one session a corner
PARTITION_B0_VIEWS = build/sme_partition/views_b0
b0_view_stage = $(RUN_STAGE) --name partition-b0-views-$(1) --stamp $(PARTITION_B0_VIEWS)/$(1).sha256 \
	--input $(PARTITION_B0_RESULTS)/6_final.odb $(PARTITION_SDC) flow/scripts/write_views.tcl $(MACRO_LIBERTY) \
	--output $(2) -- \
	$(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) FLOW_VARIANT=b0 run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_CORNER=$(1) VIEW_ODB=$(CURDIR)/$(PARTITION_B0_RESULTS)/6_final.odb VIEW_DIR=$(CURDIR)/$(PARTITION_B0_VIEWS) \
	VIEW_CLOCK_TREE=1 VIEW_EXTRACT=1)

.PHONY: partition-b0-views top-b0
partition-b0-views: partition-b0
	$(call b0_view_stage,slow,$(PARTITION_B0_VIEWS)/sme_partition_slow.lib $(PARTITION_B0_VIEWS)/sme_partition.lef)
	$(call b0_view_stage,fast,$(PARTITION_B0_VIEWS)/sme_partition_fast.lib)
	$(call b0_view_stage,typical,$(PARTITION_B0_VIEWS)/sme_partition_typical.lib)

# top
# The top's eco times the partitions by their b0 views, and its GDS merges
# the b0 partition. Its rounds follow the partition's: a first round on the
# a0 database in the variant b0_first, then rounds on the extracted routing.
TOP_B0_FIRST_RESULTS = $(call results_variant,sme,b0_first)
TOP_B0_RESULTS = $(call results_variant,sme,b0)
TOP_B0_START ?= top-final
TOP_B0_FIRST ?= top-b0-first
# The router stops at its first clean pass. Release_7's routed repair at the
# top held 2 markers from its eighth to its tenth pass, which later passes,
# ripping up more and weighing markers higher, are there to clear; the top's
# rounds therefore allow 30, as its routed repair does.
TOP_B0_ROUTE_PASSES = 30
top_b0_orfs = $(call orfs,sme,SDC_FILE=$(CURDIR)/$(TOP_SDC) PARTITION_VIEWS=$(CURDIR)/$(PARTITION_B0_VIEWS) $(1))

.PHONY: top-b0-first top-b0-extracted
top-b0-first: $(TOP_B0_START) partition-b0-views
	$(RUN_STAGE) --name $@ --stamp $(TOP_B0_FIRST_RESULTS)/6_1_fill.sha256 \
		--input $(TOP_FINAL_ODB) $(TOP_RESULTS)/6_final.spef $(TOP_SDC) $(B0_SDC) flow/sme/config.mk \
		eco/b0_start.tcl eco/top_b0.tcl eco/top_b0_common.tcl eco/b0_finish.tcl $(MACRO_LIBERTY) \
		$(PARTITION_B0_VIEWS)/sme_partition_slow.lib $(PARTITION_B0_VIEWS)/sme_partition_fast.lib \
		--output $(TOP_B0_FIRST_RESULTS)/6_1_fill.odb $(TOP_B0_FIRST_RESULTS)/6_1_fill.sdc -- \
		$(call top_b0_orfs,FLOW_VARIANT=b0_first run RUN_SCRIPT=$(CURDIR)/eco/top_b0.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_ODB=$(CURDIR)/$(TOP_FINAL_ODB) ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
		ECO_SDC='$(CURDIR)/$(TOP_SDC) $(CURDIR)/$(B0_SDC)' DETAILED_ROUTE_END_ITERATION=$(TOP_B0_ROUTE_PASSES))

top-b0-extracted: $(TOP_B0_FIRST) partition-b0-views
	$(RUN_STAGE) --name $@ --stamp $(TOP_B0_RESULTS)/6_1_fill.sha256 \
		--input $(TOP_B0_FIRST_RESULTS)/6_1_fill.odb $(TOP_FINAL_ODB) $(TOP_SDC) $(B0_SDC) flow/sme/config.mk \
		eco/top_b0_extracted.tcl eco/top_b0_common.tcl eco/b0_extracted.tcl flow/scripts/extract_spef.tcl $(MACRO_LIBERTY) \
		$(PARTITION_B0_VIEWS)/sme_partition_slow.lib $(PARTITION_B0_VIEWS)/sme_partition_fast.lib \
		--output $(TOP_B0_RESULTS)/6_1_fill.odb $(TOP_B0_RESULTS)/6_1_fill.sdc -- \
		$(call top_b0_orfs,FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/top_b0_extracted.tcl \
		RUN_LOG_NAME_STEM=6_0_extracted ECO_ODB=$(CURDIR)/$(TOP_B0_FIRST_RESULTS)/6_1_fill.odb \
		ECO_A0_ODB=$(CURDIR)/$(TOP_FINAL_ODB) \
		ECO_SDC='$(CURDIR)/$(TOP_SDC) $(CURDIR)/$(B0_SDC)' DETAILED_ROUTE_END_ITERATION=$(TOP_B0_ROUTE_PASSES))

top-b0: top-b0-extracted
	$(RUN_STAGE) --name $@-final --stamp $(TOP_B0_RESULTS)/6_final.sha256 \
		--input $(TOP_B0_RESULTS)/6_1_fill.odb $(TOP_B0_RESULTS)/6_1_fill.sdc flow/sme/config.mk \
		flow/scripts/top_final_report.tcl \
		--output $(TOP_B0_RESULTS)/6_final.odb -- \
		$(call top_b0_orfs,FLOW_VARIANT=b0 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/top_final_report.tcl do-6_report)
	$(RUN_STAGE) --name $@-gds --stamp $(TOP_B0_RESULTS)/6_gds.sha256 \
		--input $(TOP_B0_RESULTS)/6_final.odb flow/sme/config.mk $(PARTITION_B0_RESULTS)/6_final.gds \
		--output $(TOP_B0_RESULTS)/6_final.gds -- \
		$(call top_b0_orfs,FLOW_VARIANT=b0 ADDITIONAL_GDS=$(CURDIR)/$(PARTITION_B0_RESULTS)/6_final.gds GDS_ALLOW_EMPTY='fake.*' do-gds)

TOP_ECO_CAP = build/sme/eco_cap.toml
top-eco-cap: $(TOP_B0_START)
	$(call eco_cap_stage,top,$(TOP_ECO_CAP),$(TOP_FINAL_ODB))
