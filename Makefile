BANK_DIR ?= build/lisr_bank
BANK_CONFIG = flow/lisr_bank/config.mk
THREADS ?= 8
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless make's command line sets it
BANK_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BANK_DIR) \
  RESULTS_DIR=$(CURDIR)/$(BANK_DIR) \
  LOG_DIR=$(CURDIR)/$(BANK_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(BANK_DIR)/reports \
  OBJECTS_DIR=$(CURDIR)/$(BANK_DIR)/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# content signatures
# a stage depends on the signature of its source files, which is rewritten only when their content changes,
# so a fresh checkout or a build folder kept from an earlier session redoes exactly the stages whose sources differ
signature = $(shell mkdir -p $(dir $(1)) && cat $(2) | md5sum > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }; echo $(1))

BANK_RTL = $(shell sed -n 's/^  \(lisr_[a-z0-9_]*\.sv\).*/rtl\/\1/p' $(BANK_CONFIG))
bank_setting = $(shell sed -n 's/^export $(1) *= *//p' $(BANK_CONFIG))
BANK_STAGE = BANK_DIR=$(BANK_DIR) \
  CORE_UTILIZATION=$(call bank_setting,CORE_UTILIZATION) \
  MIN_ROUTING_LAYER=$(call bank_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call bank_setting,MAX_ROUTING_LAYER) \
  $(OPENROAD)

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-early check-floorplan ci-flow

# bank synthesis
bank-synth: $(BANK_DIR)/1_synth.odb

$(BANK_DIR)/1_synth.odb: $(call signature,$(BANK_DIR)/sig/synth,$(BANK_RTL) $(BANK_CONFIG) constraints/lisr_bank.func.sdc)
	mkdir -p $(BANK_DIR)/logs
	$(BANK_FLOW) synth

# bank floorplan, power grid and placement
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-place: $(BANK_DIR)/4_place.odb

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/1_synth.odb $(call signature,$(BANK_DIR)/sig/floorplan,flow/lisr_bank/floorplan.tcl)
	$(BANK_STAGE) flow/lisr_bank/floorplan.tcl > $(BANK_DIR)/logs/2_floorplan.log 2>&1 || (tail -20 $(BANK_DIR)/logs/2_floorplan.log; false)

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/2_floorplan.odb $(call signature,$(BANK_DIR)/sig/pdn,flow/lisr_bank/pdn.tcl flow/scripts/checks.tcl)
	$(BANK_STAGE) flow/lisr_bank/pdn.tcl > $(BANK_DIR)/logs/3_pdn.log 2>&1 || (tail -20 $(BANK_DIR)/logs/3_pdn.log; false)

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/3_pdn.odb $(call signature,$(BANK_DIR)/sig/place,flow/lisr_bank/place.tcl flow/scripts/scan.tcl flow/scripts/checks.tcl flow/scripts/libraries.tcl flow/scripts/vt.tcl constraints/lisr_bank.func.sdc)
	$(BANK_STAGE) flow/lisr_bank/place.tcl > $(BANK_DIR)/logs/4_place.log 2>&1 || (tail -20 $(BANK_DIR)/logs/4_place.log; false)

# early sign-off and floorplan check
bank-early: $(BANK_DIR)/4_place.odb
	signoff run signoff/lisr_bank.toml --early $(BANK_DIR)/4_place.odb --out build/signoff-early-bank -j $(THREADS)

check-floorplan: $(BANK_DIR)/4_place.odb
	BANK_DIR=$(BANK_DIR) $(OPENROAD) scripts/check_floorplan.tcl

# continuous integration
# a constraint that matches nothing is only a warning in the timer, so the placement log is searched for one
ci-flow: bank-place
	test -s $(BANK_DIR)/logs/4_place.log
	! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BANK_DIR)/logs/4_place.log
	$(MAKE) bank-early check-floorplan

# top level
include flow/lisr_top/Makefile.inc

# function checks
.PHONY: function-bank function-top top-early ci
function-bank:
	signoff run signoff/lisr_bank.toml --only lock,design,bench,mutants --out build/signoff-function-bank -j 4

function-top:
	signoff run signoff/lisr_top.toml --only lock,design,bench,mutants --out build/signoff-function-top -j 4

top-early: $(TOP_DIR)/1_synth.odb
	signoff run signoff/lisr_top.toml --early $(TOP_DIR)/1_2_yosys.v --out build/signoff-early-top -j 4

# the test command of the README: run with make -j3 so the function checks overlap the flow
ci: function-bank function-top ci-flow
	$(MAKE) bank-views
	$(MAKE) top-early
	$(MAKE) check-top-floorplan
