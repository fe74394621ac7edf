export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lisr_top
export DESIGN_NICKNAME = lisr_top
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lisr_pkg.sv \
  $(filter-out %/lisr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lisr_*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/lisr_top.func.sdc

# partitions
# lisr_bank is a black box, and the sram's Liberty only lets its RTL elaborate, since no sram is placed at the top
BANK_VIEWS ?= $(PROJECT_DIR)/build/lisr_bank/views
export SYNTH_BLACKBOXES = lisr_bank
# the top's copy of the abstract, without its M6 obstruction, which the top's power-grid stage sets at the top
export ADDITIONAL_LEFS = $(BANK_VIEWS)/lisr_bank.top.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(wildcard $(BANK_VIEWS)/lisr_bank_slow.lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# the reciprocal's two tables are read-only and map to logic
export SYNTH_MEMORY_MAX_BITS = 8192
export SKIP_REPORT_METRICS = 1

# floorplan and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
