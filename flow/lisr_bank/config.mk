export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lisr_bank
export DESIGN_NICKNAME = lisr_bank
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  lisr_pkg.sv \
  lisr_bank.sv \
  lisr_gated_register.sv \
  lisr_odd_factor.sv \
  lisr_parity_check.sv \
  lisr_plane_eval.sv \
  lisr_w_table.sv \
  lisr_w_multiply.sv \
  lisr_fp_add_align.sv \
  lisr_fp_add_round.sv \
  lisr_fp_half.sv \
  lisr_fp_mul_int.sv \
  lisr_fp_mul_product.sv \
  lisr_fp_mul_round.sv \
  lisr_sram_256x64.sv \
  lisr_clock_gate.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/lisr_bank.func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SKIP_REPORT_METRICS = 1

# floorplan and routing
export CORE_UTILIZATION = 54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
