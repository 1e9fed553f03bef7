# own checks of the targets that sign-off does not measure
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
OPENROAD ?= openroad
CHECK_THREADS ?= 4
CHECK_WORK ?= build/checks
CHECK_SCRIPTS = scripts/checks
CHECK_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)
CHECK_ODB_PYTHON = $(OPENROAD) -python -exit -no_splash

# inputs of each level
CHECK_PARTITION_RESULTS ?= build/sme_partition/results/asap7/sme_partition/base
CHECK_TOP_RESULTS ?= build/sme/results/asap7/sme/base
CHECK_PARTITION_SIGNOFF ?= build/signoff/sme_partition
CHECK_TOP_SIGNOFF ?= build/signoff/sme
CHECK_PARTITION_ODB ?= $(CHECK_PARTITION_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_PARTITION_SYNTH_NETLIST ?= $(CHECK_PARTITION_RESULTS)/1_2_yosys.v
CHECK_TOP_SYNTH_NETLIST ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v
CHECK_PARTITION_FINAL_NETLIST ?= $(CHECK_PARTITION_SIGNOFF)/layout/final.v
CHECK_TOP_FINAL_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
# {corner} is SS or FF, as sign-off names its parasitics
CHECK_PARTITION_SPEF ?= $(CHECK_PARTITION_SIGNOFF)/parasitics/{corner}.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/{corner}.spef
CHECK_PARTITION_SDC ?= flow/constraints/sme_partition.sdc
CHECK_TOP_SDC ?= flow/constraints/sme.sdc
CHECK_MACRO_LIBS ?= $(sort $(wildcard build/flow/liberty/fake*.lib))
CHECK_PARTITION_MACRO_LIBS ?= $(filter %/fakeregfile_128x64.lib %/fakeregfile_64x64.lib %/fakeregfile_32x46.lib,$(CHECK_MACRO_LIBS))
CHECK_PARTITION_SLOW_LIB ?= build/sme_partition/views/sme_partition_slow.lib
CHECK_PARTITION_FAST_LIB ?= build/sme_partition/views/sme_partition_fast.lib

# Extracted parasitics are used where sign-off has written them, else the
# insertion delay and the work list estimate them from the placement.
check_spef = $(or $(wildcard $(subst {corner},SS,$(1))),none)

.PHONY: checks check-selftest check-slvt_share check-slvt_share-partition check-slvt_share-top \
	check-partition_outline check-top_channels check-insertion_delay check-insertion_delay-partition \
	check-insertion_delay-top check-hold_buffer_share check-hold_buffer_share-partition \
	check-hold_buffer_share-top check-hold_buffer_share-partition-b0 check-hold_buffer_share-top-b0 check-b0_worklist check-b0_worklist-partition check-b0_worklist-top \
	check-flat_timing check-flat_timing-a0 check-flat_timing-b0 check-xcheck_sim check-clock_slew \
	check-clock_slew-partition check-clock_slew-partition-b0 check-clock_slew-top check-clock_slew-top-b0

checks: check-slvt_share check-partition_outline check-top_channels check-insertion_delay \
	check-hold_buffer_share check-b0_worklist check-flat_timing check-xcheck_sim check-clock_slew

# slvt share
check-slvt_share: check-slvt_share-partition check-slvt_share-top

check-slvt_share-partition:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --odb $(CHECK_PARTITION_ODB)

check-slvt_share-top:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --odb $(CHECK_TOP_ODB)

# partition outline and top channels
check-partition_outline:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/partition_outline.py --odb $(CHECK_PARTITION_ODB)

check-top_channels:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/top_channels.py --odb $(CHECK_TOP_ODB)

# insertion delay
# The top adds the partition's own largest figure to its arrival at each
# partition clk pin, so the partition runs first.
CHECK_PARTITION_INSERTION = $(CHECK_WORK)/insertion_delay_sme_partition.txt

check-insertion_delay: check-insertion_delay-partition check-insertion_delay-top

check-insertion_delay-partition:
	mkdir -p $(CHECK_WORK)
	rm -f $(CHECK_PARTITION_INSERTION)
	CHECK_LEVEL=partition CHECK_LIMIT_PS=350 CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SDC=$(CHECK_PARTITION_SDC) \
	CHECK_LIBS="$(CHECK_PARTITION_MACRO_LIBS)" CHECK_SPEF=$(call check_spef,$(CHECK_PARTITION_SPEF)) \
	CHECK_FIGURE_FILE=$(CHECK_PARTITION_INSERTION) \
	$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/insertion_delay.tcl

check-insertion_delay-top: check-insertion_delay-partition
	CHECK_LEVEL=top CHECK_LIMIT_PS=595 CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SDC=$(CHECK_TOP_SDC) \
	CHECK_LIBS="$(CHECK_MACRO_LIBS) $(CHECK_PARTITION_SLOW_LIB)" CHECK_SPEF=$(call check_spef,$(CHECK_TOP_SPEF)) \
	CHECK_PARTITION_PS="$$(cat $(CHECK_PARTITION_INSERTION))" \
	$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/insertion_delay.tcl

# hold buffer share, after the A0 flow and after the B0 ECO of each level
CHECK_PARTITION_B0_ODB ?= build/sme_partition/results/asap7/sme_partition/b0/6_final.odb
CHECK_TOP_B0_ODB ?= build/sme/results/asap7/sme/b0/6_final.odb
check-hold_buffer_share: check-hold_buffer_share-partition check-hold_buffer_share-top \
	check-hold_buffer_share-partition-b0 check-hold_buffer_share-top-b0

check-hold_buffer_share-partition-b0:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/hold_buffer_share.py --odb $(CHECK_PARTITION_B0_ODB)

check-hold_buffer_share-top-b0:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/hold_buffer_share.py --odb $(CHECK_TOP_B0_ODB)

check-hold_buffer_share-partition:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/hold_buffer_share.py --odb $(CHECK_PARTITION_ODB)

check-hold_buffer_share-top:
	$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/hold_buffer_share.py --odb $(CHECK_TOP_ODB)

# b0 work list
check-b0_worklist: check-b0_worklist-partition check-b0_worklist-top

check-b0_worklist-partition:
	CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SDC=$(CHECK_PARTITION_SDC) CHECK_LIBS="$(CHECK_PARTITION_MACRO_LIBS)" \
	CHECK_SPEF=$(call check_spef,$(CHECK_PARTITION_SPEF)) \
	$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/b0_worklist.tcl

check-b0_worklist-top:
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SDC=$(CHECK_TOP_SDC) CHECK_LIBS="$(CHECK_MACRO_LIBS) $(CHECK_PARTITION_SLOW_LIB)" \
	CHECK_FAST_LIBS="$(CHECK_MACRO_LIBS) $(CHECK_PARTITION_FAST_LIB)" CHECK_SPEF=$(call check_spef,$(CHECK_TOP_SPEF)) \
	$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/b0_worklist.tcl

# flat timing, A0 and B0
CHECK_PARTITION_B0_SIGNOFF ?= build/signoff/sme_partition_b0
CHECK_TOP_B0_SIGNOFF ?= build/signoff/sme_b0
CHECK_B0_SDC ?= eco/constraints/b0.sdc
check-flat_timing: check-flat_timing-a0 check-flat_timing-b0

check-flat_timing-a0:
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --top-netlist $(CHECK_TOP_FINAL_NETLIST) \
		--partition-netlist $(CHECK_PARTITION_FINAL_NETLIST) --top-spef '$(CHECK_TOP_SPEF)' \
		--partition-spef '$(CHECK_PARTITION_SPEF)' --sdc $(CHECK_TOP_SDC) $(CHECK_MACRO_LIBS:%=--lib %) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/flat_timing

check-flat_timing-b0:
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --top-netlist $(CHECK_TOP_B0_SIGNOFF)/layout/final.v \
		--partition-netlist $(CHECK_PARTITION_B0_SIGNOFF)/layout/final.v \
		--top-spef '$(CHECK_TOP_B0_SIGNOFF)/parasitics/{corner}.spef' \
		--partition-spef '$(CHECK_PARTITION_B0_SIGNOFF)/parasitics/{corner}.spef' \
		--sdc $(CHECK_TOP_SDC) --sdc $(CHECK_B0_SDC) $(CHECK_MACRO_LIBS:%=--lib %) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/flat_timing_b0

# clock-path transitions against the SDC's limit on clock paths, at each
# level in A0 and B0, on the netlist and parasitics that sign-off wrote
CHECK_PARTITION_B0_VIEWS ?= build/sme_partition/views_b0
partition_view_libs = --corner-lib SS=$(1)/sme_partition_slow.lib --corner-lib TT=$(1)/sme_partition_typical.lib \
	--corner-lib FF=$(1)/sme_partition_fast.lib
clock_slew = $(PYTHON) $(CHECK_SCRIPTS)/clock_slew.py --level $(1) --top $(2) --netlist $(3)/layout/final.v \
	--spef '$(3)/parasitics/{corner}.spef' --threads $(CHECK_THREADS) --work $(CHECK_WORK)/clock_slew_$(1)
check-clock_slew: check-clock_slew-partition check-clock_slew-partition-b0 check-clock_slew-top check-clock_slew-top-b0

check-clock_slew-partition:
	$(call clock_slew,sme_partition,sme_partition,$(CHECK_PARTITION_SIGNOFF)) --sdc $(CHECK_PARTITION_SDC) \
		$(CHECK_PARTITION_MACRO_LIBS:%=--lib %)

check-clock_slew-partition-b0:
	$(call clock_slew,sme_partition_b0,sme_partition,$(CHECK_PARTITION_B0_SIGNOFF)) --sdc $(CHECK_PARTITION_SDC) \
		--sdc $(CHECK_B0_SDC) $(CHECK_PARTITION_MACRO_LIBS:%=--lib %)

check-clock_slew-top:
	$(call clock_slew,sme,sme,$(CHECK_TOP_SIGNOFF)) --sdc $(CHECK_TOP_SDC) \
		$(CHECK_MACRO_LIBS:%=--lib %) \
		$(call partition_view_libs,build/sme_partition/views)

check-clock_slew-top-b0:
	$(call clock_slew,sme_b0,sme,$(CHECK_TOP_B0_SIGNOFF)) --sdc $(CHECK_TOP_SDC) --sdc $(CHECK_B0_SDC) \
		$(CHECK_MACRO_LIBS:%=--lib %) \
		$(call partition_view_libs,$(CHECK_PARTITION_B0_VIEWS))

# four-state simulation from reset
check-xcheck_sim:
	$(PYTHON) $(CHECK_SCRIPTS)/xcheck_sim.py --top sme --netlist $(CHECK_TOP_SYNTH_NETLIST) \
		--netlist $(CHECK_PARTITION_SYNTH_NETLIST) --work $(CHECK_WORK)/xcheck_sim

# Each self-test feeds its check a bad input, and passes only when the check
# fails on it with its own verdict line.
expect_miss = log=$(CHECK_WORK)/selftest_$(1).log; mkdir -p $(CHECK_WORK); \
	if ( $(2) ) >$$log 2>&1; then echo "selftest $(1): the check passed a bad input"; exit 1; fi; \
	grep -q '^selftest' $$log && grep -q '^CHECK $(firstword $(subst -, ,$(1))) FAIL' $$log || \
	{ echo "selftest $(1): no verdict, see $$log"; exit 1; }; echo "selftest $(1): failed as it should"

check-selftest:
	@$(call expect_miss,slvt_share,$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --odb $(CHECK_PARTITION_ODB) --selftest)
	@$(call expect_miss,partition_outline-aspect,$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/partition_outline.py \
		--odb $(CHECK_PARTITION_ODB) --selftest aspect)
	@$(call expect_miss,partition_outline-utilization,$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/partition_outline.py \
		--odb $(CHECK_PARTITION_ODB) --selftest utilization)
	@$(call expect_miss,top_channels,$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/top_channels.py --odb $(CHECK_TOP_ODB) --selftest)
	@$(call expect_miss,insertion_delay,CHECK_SELFTEST=1 CHECK_LEVEL=partition CHECK_LIMIT_PS=350 \
		CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SDC=$(CHECK_PARTITION_SDC) CHECK_LIBS="$(CHECK_PARTITION_MACRO_LIBS)" \
		CHECK_SPEF=$(call check_spef,$(CHECK_PARTITION_SPEF)) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/insertion_delay.tcl)
	@$(call expect_miss,hold_buffer_share,$(CHECK_ODB_PYTHON) $(CHECK_SCRIPTS)/hold_buffer_share.py \
		--odb $(CHECK_PARTITION_ODB) --selftest)
	@$(call expect_miss,b0_worklist,CHECK_SELFTEST=1 CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SDC=$(CHECK_PARTITION_SDC) \
		CHECK_LIBS="$(CHECK_PARTITION_MACRO_LIBS)" CHECK_SPEF=$(call check_spef,$(CHECK_PARTITION_SPEF)) \
		$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/b0_worklist.tcl)
	@$(call expect_miss,flat_timing,$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --selftest \
		--top-netlist $(CHECK_TOP_FINAL_NETLIST) --partition-netlist $(CHECK_PARTITION_FINAL_NETLIST) \
		--top-spef '$(CHECK_TOP_SPEF)' --partition-spef '$(CHECK_PARTITION_SPEF)' --sdc $(CHECK_TOP_SDC) \
		$(CHECK_MACRO_LIBS:%=--lib %) --threads $(CHECK_THREADS) --work $(CHECK_WORK)/flat_timing_selftest)
	@$(call expect_miss,flat_timing-b0,$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --selftest slew \
		--top-netlist $(CHECK_TOP_B0_SIGNOFF)/layout/final.v --partition-netlist $(CHECK_PARTITION_B0_SIGNOFF)/layout/final.v \
		--top-spef '$(CHECK_TOP_B0_SIGNOFF)/parasitics/{corner}.spef' \
		--partition-spef '$(CHECK_PARTITION_B0_SIGNOFF)/parasitics/{corner}.spef' --sdc $(CHECK_TOP_SDC) --sdc $(CHECK_B0_SDC) \
		$(CHECK_MACRO_LIBS:%=--lib %) --threads $(CHECK_THREADS) --work $(CHECK_WORK)/flat_timing_b0_selftest)
	@$(call expect_miss,clock_slew,$(call clock_slew,sme_partition,sme_partition,$(CHECK_PARTITION_SIGNOFF)) \
		--sdc $(CHECK_PARTITION_SDC) $(CHECK_PARTITION_MACRO_LIBS:%=--lib %) --selftest --work $(CHECK_WORK)/clock_slew_selftest)
	@$(call expect_miss,xcheck_sim,$(PYTHON) $(CHECK_SCRIPTS)/xcheck_sim.py --selftest --top sme_partition \
		--netlist $(CHECK_PARTITION_SYNTH_NETLIST) --work $(CHECK_WORK)/xcheck_sim_selftest)
