.PHONY: top-cts

# top clock tree
# The tree builder runs between the two scripts, and the timing repair after
# the tree follows in the second, once the SDC is read with the tree's
# latencies.
TOP_CLOCK_SCRIPTS = flow/scripts/top_clock_prepare.tcl flow/scripts/top_clock_finish.tcl \
	flow/scripts/top_clock_report.tcl flow/scripts/top_scan_order.tcl
# The register tree is built as in the partition, with strong SLVT buffers
# and clustered sinks: a fast, tight tree that the delay chain at its root then
# brings to the partitions' leaves. The stock settings spread the top's
# registers over 410 to 534 ps (run top_cts_2).
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL
# hold margins after the tree and after global routing, derived in the
# specification (B0 ECO)
TOP_CTS_HOLD_MARGIN = 10
TOP_GRT_HOLD_MARGIN = 16
TOP_CTS_SETTINGS = PRE_CTS_TCL=$(CURDIR)/flow/scripts/top_clock_prepare.tcl \
	CTS_ARGS='$(TOP_CTS_ARGS)' \
	POST_CTS_TCL=$(CURDIR)/flow/scripts/top_clock_finish.tcl \
	SKIP_CTS_REPAIR_TIMING=1 SKIP_REPORT_METRICS=1 HOLD_SLACK_MARGIN=$(TOP_CTS_HOLD_MARGIN)
TOP_CTS_ODB = $(TOP_RESULTS)/4_cts.odb

top-cts: top-place
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/4_cts.sha256 \
		--input $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) flow/sme/config.mk \
		$(TOP_CLOCK_SCRIPTS) $(PARTITION_SLOW_LIB) $(PARTITION_SLOW_CLOCK) \
		--output $(TOP_CTS_ODB) -- \
		$(call top_orfs,$(TOP_CTS_SETTINGS) do-cts)

# top routing and finishing
# The global-route hook is given on the command line, as for the partition.
# The partitions' layouts come from their own final stage; the memories have
# no layout of their own.
.PHONY: top-grt top-route-only top-route top-final top-gds top-routed-picture
TOP_GRT_SCRIPT = flow/scripts/top_grt.tcl
TOP_GRT_ODB = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED_ODB = $(TOP_RESULTS)/5_route.odb
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
TOP_GDS = $(TOP_RESULTS)/6_final.gds
TOP_FINISH_SETTINGS = ADDITIONAL_GDS=$(CURDIR)/$(PARTITION_GDS) GDS_ALLOW_EMPTY='fake.*'

top-grt: top-cts
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/5_1_grt.sha256 \
		--input $(TOP_CTS_ODB) $(TOP_RESULTS)/4_cts.sdc flow/sme/config.mk $(TOP_GRT_SCRIPT) \
		--output $(TOP_GRT_ODB) -- \
		$(call top_orfs,PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(TOP_GRT_SCRIPT) HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN) do-grt)

top-route-only: top-grt
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/5_3_fillcell.sha256 \
		--input $(TOP_GRT_ODB) $(TOP_RESULTS)/5_1_grt.sdc flow/sme/config.mk \
		--output $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc -- \
		$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route.sdc)

# The routed repair ends with the top's B0 rounds on the extracted routing,
# run with the A0 constraints in a session of its own (flow/scripts/top_routed_fix.tcl).
top-route: top-route-only
	$(call routed_repair,top,$(TOP_RESULTS),flow/sme/config.mk,top_orfs,flow/scripts/top_routed_clock.tcl,\
		flow/scripts/top_route_cleanup.tcl eco/top_b0_common.tcl,flow/scripts/top_routed_fix.tcl,\
		eco/top_b0_extracted.tcl eco/b0_extracted.tcl)

# The final database does not need the partition's layout, so it can be
# built while the partition is still being routed; the GDS merge waits for it.
top-final: top-route
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/6_final.sha256 \
		--input $(TOP_ROUTED_ODB) $(TOP_RESULTS)/5_route.sdc flow/sme/config.mk flow/scripts/top_final_report.tcl \
		--output $(TOP_FINAL_ODB) -- \
		$(call top_orfs,PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/top_final_report.tcl do-finish)

top-gds: top-final partition-final
	$(RUN_STAGE) --name $@ --stamp $(TOP_RESULTS)/6_gds.sha256 \
		--input $(TOP_FINAL_ODB) flow/sme/config.mk $(PARTITION_GDS) \
		--output $(TOP_GDS) -- \
		$(call top_orfs,$(TOP_FINISH_SETTINGS) do-gds)

top-routed-picture: top-final
	$(call picture,$(TOP_FINAL_ODB),build/sme/routed.png,$(PARTITION_LEF) \
		$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_LEF_DIR)/$(macro).lef))
