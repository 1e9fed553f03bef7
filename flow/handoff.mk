.PHONY: handoff handoff-partition handoff-top handoff-partition-b0 handoff-top-b0

# hand-off views, one folder a level and stepping
# The targets read the databases that the flow and the eco have finished and
# build none of them.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_stamp = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_DIR)/stamps/%,$(1)).sha256

# one file copied as it is
handoff_copy = $(RUN_STAGE) --name handoff-$(2:$(HANDOFF_DIR)/%=%) --stamp $(call handoff_stamp,$(2)) \
	--input $(1) --output $(2) -- cp $(1) $(2)

# final database, its GDS, netlist and parasitics
# ASAP7 has one extraction rule set, so the corners share one extraction: each
# corner's SPEF is a copy of the final report's.
handoff_layout = \
	$(call handoff_copy,$(3),$(1)/$(2).gds) && \
	$(call handoff_copy,$(4:.odb=.v),$(1)/$(2).v) && \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(4:.odb=.spef),$(1)/$(2)_$(corner).spef) &&) true

# abstract and timing models from the views folder
handoff_views = \
	$(call handoff_copy,$(3)/$(2).lef,$(1)/$(2).lef) && \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(3)/$(2)_$(corner).lib,$(1)/$(2)_$(corner).lib) &&) true

# constraints of one mode as sign-off applies them, in one session with every
# corner loaded, written out by the timer
# $(1) folder, $(2) level, $(3) mode, $(4) final database, $(5) SDC files,
# $(6) flow settings, $(7) further inputs
handoff_sdc = $(RUN_STAGE) --name handoff-$(1:$(HANDOFF_DIR)/%=%)/$(2)_$(3).sdc \
	--stamp $(call handoff_stamp,$(1)/$(2)_$(3).sdc) \
	--input $(4) $(4:.odb=.spef) $(5) flow/scripts/write_mode_sdc.tcl $(MACRO_LIBERTY) $(7) \
	--output $(1)/$(2)_$(3).sdc -- \
	$(call $(strip $(6)),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(3) \
	CORNERS='$(HANDOFF_CORNERS)' SIGNOFF_MODE=$(3) MODE_ODB=$(abspath $(4)) MODE_SPEF=$(abspath $(4:.odb=.spef)) \
	MODE_SDC_FILES='$(abspath $(5))' MODE_SDC=$(abspath $(1)/$(2)_$(3).sdc))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode),$(3),$(4),$(5),$(6)) &&) true

# partition
# The partition's views are the ones the top was built with. The flow's own
# view stage runs first and keeps them while the final database is unchanged,
# so the copies are never older than that database.
HANDOFF_PARTITION = $(HANDOFF_DIR)/sme_partition/a0
HANDOFF_PARTITION_B0 = $(HANDOFF_DIR)/sme_partition/b0
PARTITION_B0_FINAL_ODB = $(PARTITION_B0_RESULTS)/6_final.odb
PARTITION_B0_GDS = $(PARTITION_B0_RESULTS)/6_final.gds
handoff_partition_b0_orfs = $(call orfs,sme_partition,SDC_FILE=$(CURDIR)/$(PARTITION_SDC) FLOW_VARIANT=b0 $(1))

handoff-partition: macro-liberty
	mkdir -p $(HANDOFF_PARTITION)
	$(call view_stage,slow,$(PARTITION_SLOW_LIB) $(PARTITION_SLOW_CLOCK) $(PARTITION_LEF))
	$(call view_stage,fast,$(PARTITION_FAST_LIB))
	$(call view_stage,typical,$(PARTITION_TYPICAL_LIB))
	$(call handoff_views,$(HANDOFF_PARTITION),sme_partition,$(PARTITION_VIEWS))
	$(call handoff_layout,$(HANDOFF_PARTITION),sme_partition,$(PARTITION_GDS),$(PARTITION_FINAL_ODB))
	$(call handoff_sdcs,$(HANDOFF_PARTITION),sme_partition,$(PARTITION_FINAL_ODB),$(PARTITION_SDC), \
		partition_orfs,$(PARTITION_BACKEND))

handoff-partition-b0: macro-liberty
	mkdir -p $(HANDOFF_PARTITION_B0)
	$(call b0_view_stage,slow,$(PARTITION_B0_VIEWS)/sme_partition_slow.lib $(PARTITION_B0_VIEWS)/sme_partition.lef)
	$(call b0_view_stage,fast,$(PARTITION_B0_VIEWS)/sme_partition_fast.lib)
	$(call b0_view_stage,typical,$(PARTITION_B0_VIEWS)/sme_partition_typical.lib)
	$(call handoff_views,$(HANDOFF_PARTITION_B0),sme_partition,$(PARTITION_B0_VIEWS))
	$(call handoff_layout,$(HANDOFF_PARTITION_B0),sme_partition,$(PARTITION_B0_GDS),$(PARTITION_B0_FINAL_ODB))
	$(call handoff_sdcs,$(HANDOFF_PARTITION_B0),sme_partition,$(PARTITION_B0_FINAL_ODB),$(PARTITION_SDC) $(B0_SDC), \
		handoff_partition_b0_orfs,$(PARTITION_BACKEND))

# top
# The flow writes no top views, so they are written here, one session a
# corner, from the final report's parasitics and with the partitions timed by
# the views of the same stepping. The top's configuration has no typical
# corner, so its library list is given here.
HANDOFF_TOP = $(HANDOFF_DIR)/sme/a0
HANDOFF_TOP_B0 = $(HANDOFF_DIR)/sme/b0
TOP_VIEWS = build/sme/views
TOP_B0_VIEWS = build/sme/views_b0
TOP_B0_FINAL_ODB = $(TOP_B0_RESULTS)/6_final.odb
TOP_B0_GDS = $(TOP_B0_RESULTS)/6_final.gds
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(PARTITION_VIEWS)/sme_partition_typical.lib'
handoff_top_orfs = $(call top_orfs,$(TOP_TYPICAL_LIBS) $(1))
handoff_top_b0_orfs = $(call top_b0_orfs,FLOW_VARIANT=b0 $(TOP_TYPICAL_LIBS) $(1))

# $(1) corner, $(2) final database, $(3) views folder, $(4) partition views,
# $(5) flow settings, $(6) outputs
top_view_stage = $(RUN_STAGE) --name top-$(subst _,-,$(notdir $(3)))-$(1) --stamp $(3)/$(1).sha256 \
	--input $(2) $(2:.odb=.spef) $(TOP_SDC) flow/sme/config.mk flow/scripts/write_views.tcl $(MACRO_LIBERTY) \
	$(4)/sme_partition_$(1).lib \
	--output $(6) -- \
	$(call $(strip $(5)),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_CORNER=$(1) VIEW_ODB=$(abspath $(2)) VIEW_SPEF=$(abspath $(2:.odb=.spef)) VIEW_DIR=$(abspath $(3)) \
	VIEW_CLOCK_TREE=1)
top_views = \
	$(call top_view_stage,slow,$(1),$(2),$(3),$(4),$(2)/sme_slow.lib $(2)/sme.lef) && \
	$(call top_view_stage,fast,$(1),$(2),$(3),$(4),$(2)/sme_fast.lib) && \
	$(call top_view_stage,typical,$(1),$(2),$(3),$(4),$(2)/sme_typical.lib)
top_partition_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/sme_partition_$(corner).lib)

handoff-top: macro-liberty
	mkdir -p $(HANDOFF_TOP)
	$(call top_views,$(TOP_FINAL_ODB),$(TOP_VIEWS),$(PARTITION_VIEWS),handoff_top_orfs)
	$(call handoff_views,$(HANDOFF_TOP),sme,$(TOP_VIEWS))
	$(call handoff_layout,$(HANDOFF_TOP),sme,$(TOP_GDS),$(TOP_FINAL_ODB))
	$(call handoff_sdcs,$(HANDOFF_TOP),sme,$(TOP_FINAL_ODB),$(TOP_SDC),handoff_top_orfs, \
		flow/sme/config.mk $(call top_partition_libs,$(PARTITION_VIEWS)))

handoff-top-b0: macro-liberty
	mkdir -p $(HANDOFF_TOP_B0)
	$(call top_views,$(TOP_B0_FINAL_ODB),$(TOP_B0_VIEWS),$(PARTITION_B0_VIEWS),handoff_top_b0_orfs)
	$(call handoff_views,$(HANDOFF_TOP_B0),sme,$(TOP_B0_VIEWS))
	$(call handoff_layout,$(HANDOFF_TOP_B0),sme,$(TOP_B0_GDS),$(TOP_B0_FINAL_ODB))
	$(call handoff_sdcs,$(HANDOFF_TOP_B0),sme,$(TOP_B0_FINAL_ODB),$(TOP_SDC) $(B0_SDC),handoff_top_b0_orfs, \
		flow/sme/config.mk $(call top_partition_libs,$(PARTITION_B0_VIEWS)))

handoff: handoff-partition handoff-top handoff-partition-b0 handoff-top-b0
