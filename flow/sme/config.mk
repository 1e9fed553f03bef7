export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = sme
export DESIGN_NICKNAME = sme

# sources and constraints
# The partition comes in as its Liberty view, which gives its ports, so its RTL
# and the register-file wrappers that only it uses stay out.
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/sme_pkg.sv \
  $(filter-out $(RTL_DIR)/lib/sme_regfile_%,$(sort $(wildcard $(RTL_DIR)/lib/*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/sme.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# memories, with Liberty copies that carry no power data, and the partition views
MACRO_LIBERTY_DIR = $(PROJECT_ROOT)/build/flow/liberty
TOP_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/sme_partition/views
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(PARTITION_VIEWS)/sme_partition.lef
MEMORY_LIBS = $(foreach macro,$(TOP_MACROS),$(MACRO_LIBERTY_DIR)/$(macro).lib)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION_VIEWS)/sme_partition_slow.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/sme_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/sme_partition_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
# Registers ahead of a constant table stay registers: merged into the table's
# read, the leakage unit's pattern register came out as registers on the
# table's output, which the RTL comparison cannot pair (top_signoff_3).
export SYNTH_ARGS = -noabc -nordff
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.89
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# The outline comes from the partition abstract.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_outline.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_global_place.tcl

# placement
export PLACE_DENSITY = 0.62
# Data nets are repaired to 97.5 ps rather than the A0 limit of 150 ps, so
# that few of them are left for the B0 limit of 100 ps (see the
# specification, B0 ECO).
export SLEW_MARGIN = 35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/top_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_checks.tcl
