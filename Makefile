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
# the hand-off targets only read the build folders, so they leave the signatures there as they are
signature = $(if $(READ_ONLY_BUILD),$(1),$(shell mkdir -p $(dir $(1)) && cat $(2) | md5sum > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }; echo $(1)))
ifneq ($(MAKECMDGOALS),)
ifeq ($(filter-out views pin-order,$(MAKECMDGOALS)),)
READ_ONLY_BUILD = 1
endif
endif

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
	$(BANK_FLOW) -j1 synth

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

# bank clock tree, routing and final database
.PHONY: bank-cts bank-groute bank-route bank-eco bank-slew bank-final bank-gds
bank-cts: $(BANK_DIR)/5_1_cts.odb
bank-groute: $(BANK_DIR)/5_2_groute.odb
bank-route: $(BANK_DIR)/5_3_route.odb
bank-eco: $(BANK_DIR)/5_4_eco.odb
bank-slew: $(BANK_DIR)/5_5_slew.odb
bank-final: $(BANK_DIR)/6_final.odb
bank-gds: $(BANK_DIR)/6_final.gds

$(BANK_DIR)/5_1_cts.odb: $(BANK_DIR)/4_place.odb $(call signature,$(BANK_DIR)/sig/cts,flow/lisr_bank/cts.tcl flow/scripts/clock.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl constraints/lisr_bank.func.sdc)
	$(BANK_STAGE) flow/lisr_bank/cts.tcl > $(BANK_DIR)/logs/5_1_cts.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_1_cts.log; false)

$(BANK_DIR)/5_2_groute.odb: $(BANK_DIR)/5_1_cts.odb $(call signature,$(BANK_DIR)/sig/groute,flow/lisr_bank/groute.tcl flow/lisr_bank/layers.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl)
	$(BANK_STAGE) flow/lisr_bank/groute.tcl > $(BANK_DIR)/logs/5_2_groute.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_2_groute.log; false)

$(BANK_DIR)/5_3_route.odb: $(BANK_DIR)/5_2_groute.odb $(call signature,$(BANK_DIR)/sig/route,flow/scripts/route.tcl flow/scripts/fill.tcl flow/scripts/checks.tcl)
	DESIGN_DIR=$(BANK_DIR) $(BANK_STAGE) flow/scripts/route.tcl > $(BANK_DIR)/logs/5_3_route.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_3_route.log; false)

# timing repair on extracted parasitics, and the changed nets routed again
$(BANK_DIR)/5_4_1_eco_groute.odb: $(BANK_DIR)/5_3_route.odb $(call signature,$(BANK_DIR)/sig/eco,flow/scripts/eco.tcl flow/scripts/load_slew.tcl flow/lisr_bank/eco_repair.tcl flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/lisr_bank/layers.tcl flow/scripts/fill.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl constraints/lisr_bank.func.sdc)
	DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank $(BANK_STAGE) flow/scripts/eco.tcl > $(BANK_DIR)/logs/5_4_1_eco_groute.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_4_1_eco_groute.log; false)

$(BANK_DIR)/5_4_eco.odb: $(BANK_DIR)/5_4_1_eco_groute.odb $(call signature,$(BANK_DIR)/sig/eco_route,flow/scripts/eco_route.tcl flow/scripts/parasitics.tcl flow/lisr_bank/layers.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl constraints/lisr_bank.func.sdc)
	DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank $(BANK_STAGE) flow/scripts/eco_route.tcl > $(BANK_DIR)/logs/5_4_eco.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_4_eco.log; false)

# slew and capacitance again on the extraction of the repair round's route, and the changed nets routed again
$(BANK_DIR)/5_5_1_slew_groute.odb: $(BANK_DIR)/5_4_eco.odb $(call signature,$(BANK_DIR)/sig/slew,flow/scripts/eco.tcl flow/scripts/load_slew.tcl flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/lisr_bank/layers.tcl flow/scripts/fill.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl constraints/lisr_bank.func.sdc)
	ECO_ROUND=slew DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank $(BANK_STAGE) flow/scripts/eco.tcl > $(BANK_DIR)/logs/5_5_1_slew_groute.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_5_1_slew_groute.log; false)

$(BANK_DIR)/5_5_slew.odb: $(BANK_DIR)/5_5_1_slew_groute.odb $(call signature,$(BANK_DIR)/sig/slew_route,flow/scripts/eco_route.tcl flow/scripts/parasitics.tcl flow/lisr_bank/layers.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl constraints/lisr_bank.func.sdc)
	ECO_ROUND=slew DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank $(BANK_STAGE) flow/scripts/eco_route.tcl > $(BANK_DIR)/logs/5_5_slew.log 2>&1 || (tail -20 $(BANK_DIR)/logs/5_5_slew.log; false)

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/5_5_slew.odb $(call signature,$(BANK_DIR)/sig/final,flow/scripts/final.tcl flow/scripts/parasitics.tcl flow/scripts/repair.tcl flow/scripts/libraries.tcl constraints/lisr_bank.func.sdc)
	DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank $(BANK_STAGE) flow/scripts/final.tcl > $(BANK_DIR)/logs/6_final.log 2>&1 || (tail -20 $(BANK_DIR)/logs/6_final.log; false)

# the kit's cells and the database are merged by the flow's klayout script; the sram's layout is an empty abstract
$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb
	$(BANK_FLOW) do-gds > $(BANK_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(BANK_DIR)/logs/6_gds.log; false)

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
	signoff run signoff/lisr_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff-function-bank -j 4

function-top:
	signoff run signoff/lisr_top.toml --only lock,design,bench,mutants,coverage --out build/signoff-function-top -j 4

# scan shift through the partition's four chains
.PHONY: scan-bank
SCAN_DB ?= $(BANK_DIR)/6_final.odb
scan-bank:
	python3 scripts/scan_shift.py --db $(SCAN_DB) --top lisr_bank --chains 4 --out build/scan-bank --threads 4

# scan shift through the top's 37 chains, the partitions' netlists linked in
.PHONY: scan-top
SCAN_TOP_DB ?= $(TOP_DIR)/6_final.odb
scan-top:
	python3 scripts/scan_shift.py --db $(SCAN_TOP_DB) --top lisr_top --chains 37 --block-db $(SCAN_DB) --out build/scan-top --threads 4

# four-state reset check in Icarus
FOUR_STATE_DIR ?= build/four-state

.PHONY: four-state
four-state:
	scripts/four_state.sh $(FOUR_STATE_DIR)

# flat timing of the clock gate case
# the run with scan_en held at its port must fail on the flop behind the gate, and the run as make signoff times it
# must pass
# the case's timing scripts stand in for a sign-off folder's and name the kit's own sequential Liberty
FLAT_CASE = tests/cases/own_checks/shift_clock_gate
FLAT_CASE_DIR ?= build/flat-shift-case
FLAT_CASE_RUN = scripts/flat_timing.py --level partition --bank-out $(FLAT_CASE) --constraints $(FLAT_CASE)/constraints \
  --libraries-from $(FLAT_CASE_DIR)/libraries

.PHONY: flat-shift-case
flat-shift-case:
	for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(FLAT_CASE_DIR)/libraries/timing/$$mode/$$corner; \
	  printf 'set ::so::libs [list "%s"]\n' "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$${corner}_nldm_220123.lib" \
	    > $(FLAT_CASE_DIR)/libraries/timing/$$mode/$$corner/sta.tcl; \
	done; done
	$(FLAT_CASE_RUN) --scan-enable-at port --out $(FLAT_CASE_DIR)/port > $(FLAT_CASE_DIR)/port.txt; \
	  status=$$?; cat $(FLAT_CASE_DIR)/port.txt; test $$status = 1
	test $$(grep -c '^FAIL shift [SF][SF]: 1 sink not measured: u_gated/CLK ' $(FLAT_CASE_DIR)/port.txt) = 2
	test $$(grep -c '^FAIL shift [SF][SF]: 1 unconstrained endpoint: u_ungated/SI$$' $(FLAT_CASE_DIR)/port.txt) = 2
	test $$(grep -c '^FAIL' $(FLAT_CASE_DIR)/port.txt) = 4
	$(FLAT_CASE_RUN) --out $(FLAT_CASE_DIR)/flops

# proof that the reciprocal's operand register keeps the cycle behaviour of the lane select it replaced
.PHONY: prove-reciprocal-operand
prove-reciprocal-operand:
	scripts/prove_reciprocal_operand.sh 967f7a9 build/proof-reciprocal-operand

# proof that the issue queue's write select keeps the logic of the one it replaced
.PHONY: prove-issue-queue
prove-issue-queue:
	scripts/prove_issue_queue.sh e87f3f7 build/proof-issue-queue

# proof that the sample builder's sub-core selects keep the outputs of the lane decode they replaced, under the
# sample protocol
.PHONY: prove-sample-builder
prove-sample-builder:
	scripts/prove_sample_builder.sh fe02906 build/proof-sample-builder

top-early: $(TOP_DIR)/1_synth.odb
	signoff run signoff/lisr_top.toml --early $(TOP_DIR)/1_2_yosys.v --out build/signoff-early-top -j 4

# the test command of the README: run with make -j3 so the function checks overlap the flow
ci: function-bank function-top ci-flow
	$(MAKE) bank-views
	$(MAKE) top-early
	$(MAKE) check-top-floorplan

# full sign-off
# every level from its sources to GDS, the sign-off command on each, then the project's own checks;
# each sign-off run writes its figures to runs/signoff.csv
# the partition's sign-off run goes on beside the top's build, since the top needs only the partition's views
# the line that runs the checks calls make by name: a line that names $(MAKE) runs even under make -n, and with
# it a dry run started the partition's sign-off run
# each check runs even when an earlier one failed, and the target fails if any did; the top's clock-tree and
# global-route stages record their clock window check in a report and go on, and the target reads both reports
SIGNOFF_DIR ?= build/signoff
BANK_SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff:
	$(MAKE) bank-gds
	$(MAKE) bank-views
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/lisr_bank.toml --record --out $(SIGNOFF_DIR)/lisr_bank -j $(BANK_SIGNOFF_JOBS) > $(SIGNOFF_DIR)/lisr_bank.out 2>&1 & bank_run=$$!; \
	make top-gds || { wait $$bank_run; cat $(SIGNOFF_DIR)/lisr_bank.out; exit 1; }; \
	wait $$bank_run || status=1; \
	cat $(SIGNOFF_DIR)/lisr_bank.out; \
	signoff run signoff/lisr_top.toml --record --out $(SIGNOFF_DIR)/lisr_top -j $(THREADS) || status=1; \
	scripts/flat_timing.py --top-out $(SIGNOFF_DIR)/lisr_top --bank-out $(SIGNOFF_DIR)/lisr_bank --out $(SIGNOFF_DIR)/flat || status=1; \
	for stage in cts groute; do \
	  cat $(TOP_DIR)/reports/clock_window.$$stage.rpt && tail -1 $(TOP_DIR)/reports/clock_window.$$stage.rpt | grep -q '^clock window: met' \
	    || { echo "clock window of the top's $$stage stage not met"; status=1; }; \
	done; \
	scripts/vt_share.py --top $(TOP_DIR)/6_final.v --partition $(BANK_DIR)/6_final.v || status=1; \
	make check-floorplan check-top-floorplan || status=1; \
	make scan-bank scan-top || status=1; \
	make four-state || status=1; \
	make views || status=1; \
	exit $$status

# hand-off views
# written from both levels' final databases into a folder of their own, never into the build folders;
# the partition's abstract and timing models come from the bank-views target, each corner in a session of its own
VIEWS_DIR ?= build/views
BANK_HANDOFF = $(VIEWS_DIR)/lisr_bank
TOP_HANDOFF = $(VIEWS_DIR)/lisr_top
HANDOFF_INPUTS = $(foreach dir,$(BANK_DIR) $(TOP_DIR),$(dir)/6_final.odb $(dir)/6_final.gds $(dir)/6_final.spef)
HANDOFF_VIEWS = \
  $(BANK_HANDOFF)/lisr_bank.gds $(TOP_HANDOFF)/lisr_top.gds \
  $(BANK_HANDOFF)/lisr_bank.lef $(BANK_HANDOFF)/lisr_bank.top.lef $(TOP_HANDOFF)/lisr_top.lef \
  $(foreach corner,slow typical fast,$(BANK_HANDOFF)/lisr_bank_$(corner).lib $(TOP_HANDOFF)/lisr_top_$(corner).lib) \
  $(foreach design,lisr_bank lisr_top,$(VIEWS_DIR)/$(design)/$(design).v $(VIEWS_DIR)/$(design)/$(design).pg.v) \
  $(BANK_HANDOFF)/lisr_bank.spef $(TOP_HANDOFF)/lisr_top.spef \
  $(foreach design,lisr_bank lisr_top,$(foreach mode,func shift,$(VIEWS_DIR)/$(design)/$(design).$(mode).sdc $(VIEWS_DIR)/$(design)/constraints/$(design).$(mode).sdc)) \
  $(VIEWS_DIR)/lisr_top.pins.rst $(VIEWS_DIR)/lisr_bank.pins.rst

.PHONY: views pin-order
views:
	for input in $(HANDOFF_INPUTS); do test -s $$input || { echo "views: $$input not found"; exit 1; }; done
	mkdir -p $(BANK_HANDOFF)/constraints $(TOP_HANDOFF)/constraints

	$(MAKE) bank-views BANK_VIEWS=$(BANK_HANDOFF) READ_ONLY_BUILD=1
	test "$$(cat $(BANK_HANDOFF)/lisr_bank.source)" = 6_final
	DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank VIEWS_DIR=$(BANK_HANDOFF) MODE=func $(OPENROAD) flow/scripts/views.tcl > $(BANK_HANDOFF)/func.log 2>&1 || (tail -20 $(BANK_HANDOFF)/func.log; false)
	DESIGN_DIR=$(BANK_DIR) DESIGN_NAME=lisr_bank VIEWS_DIR=$(BANK_HANDOFF) MODE=shift $(OPENROAD) flow/scripts/views.tcl > $(BANK_HANDOFF)/shift.log 2>&1 || (tail -20 $(BANK_HANDOFF)/shift.log; false)

	DESIGN_DIR=$(TOP_DIR) DESIGN_NAME=lisr_top BANK_VIEWS=$(BANK_HANDOFF) VIEWS_DIR=$(TOP_HANDOFF) MODE=func $(OPENROAD) flow/scripts/views.tcl > $(TOP_HANDOFF)/func.log 2>&1 || (tail -20 $(TOP_HANDOFF)/func.log; false)
	DESIGN_DIR=$(TOP_DIR) DESIGN_NAME=lisr_top BANK_VIEWS=$(BANK_HANDOFF) VIEWS_DIR=$(TOP_HANDOFF) MODE=shift $(OPENROAD) flow/scripts/views.tcl > $(TOP_HANDOFF)/shift.log 2>&1 || (tail -20 $(TOP_HANDOFF)/shift.log; false)
	TOP_DIR=$(TOP_DIR) BANK_VIEWS=$(BANK_HANDOFF) VIEWS_DIR=$(TOP_HANDOFF) CORNER=slow $(OPENROAD) flow/lisr_top/top_model.tcl > $(TOP_HANDOFF)/slow.log 2>&1 || (tail -20 $(TOP_HANDOFF)/slow.log; false)
	TOP_DIR=$(TOP_DIR) BANK_VIEWS=$(BANK_HANDOFF) VIEWS_DIR=$(TOP_HANDOFF) CORNER=typical $(OPENROAD) flow/lisr_top/top_model.tcl > $(TOP_HANDOFF)/typical.log 2>&1 || (tail -20 $(TOP_HANDOFF)/typical.log; false)
	TOP_DIR=$(TOP_DIR) BANK_VIEWS=$(BANK_HANDOFF) VIEWS_DIR=$(TOP_HANDOFF) CORNER=fast $(OPENROAD) flow/lisr_top/top_model.tcl > $(TOP_HANDOFF)/fast.log 2>&1 || (tail -20 $(TOP_HANDOFF)/fast.log; false)

	# the top's GDS already holds the partition's own layout at every placement (top-gds)
	cp $(BANK_DIR)/6_final.gds $(BANK_HANDOFF)/lisr_bank.gds
	cp $(TOP_DIR)/6_final.gds $(TOP_HANDOFF)/lisr_top.gds
	$(PYTHON_EXE) scripts/gds_placements.py $(TOP_HANDOFF)/lisr_top.gds $(BANK_HANDOFF)/lisr_bank.gds > $(TOP_HANDOFF)/gds.log 2>&1 || (cat $(TOP_HANDOFF)/gds.log; false)

	# the kit has one extraction model, so one SPEF serves every corner
	cp $(BANK_DIR)/6_final.spef $(BANK_HANDOFF)/lisr_bank.spef
	cp $(TOP_DIR)/6_final.spef $(TOP_HANDOFF)/lisr_top.spef
	cp constraints/lisr_bank.func.sdc constraints/lisr_bank.shift.sdc $(BANK_HANDOFF)/constraints
	cp constraints/lisr_top.func.sdc constraints/lisr_top.shift.sdc $(TOP_HANDOFF)/constraints

	$(MAKE) pin-order PIN_ORDER_DIR=$(VIEWS_DIR)

	missing=0; \
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "views: $$view missing or empty"; missing=1; }; done; \
	test $$missing = 0 && echo "VIEWS PASS: $(words $(HANDOFF_VIEWS)) views in $(VIEWS_DIR)" || { echo "VIEWS FAIL"; exit 1; }

# pin order of both levels from their final databases, as tables for the documents
PIN_ORDER_DIR ?= $(VIEWS_DIR)

pin-order:
	mkdir -p $(PIN_ORDER_DIR)
	PIN_DB=$(TOP_DIR)/6_final.odb PIN_RST=$(PIN_ORDER_DIR)/lisr_top.pins.rst $(OPENROAD) scripts/pin_order.tcl
	PIN_DB=$(BANK_DIR)/6_final.odb PIN_RST=$(PIN_ORDER_DIR)/lisr_bank.pins.rst $(OPENROAD) scripts/pin_order.tcl
