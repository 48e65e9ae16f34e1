include tools/sim_netlist.mk

TESTS_BUILD = $(BUILD)/tests
TESTS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks scan-shift scan-shift-ingest scan-shift-drb flat-timing targets-check clock-report

# every check runs, and the target fails if any of them does
OWN_CHECKS = scan-shift x-check flat-timing targets-check clock-report kit-check

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(TESTS_MAKE) $$check; then \
	    results="$$results$$check: pass\n"; \
	  else \
	    results="$$results$$check: FAIL\n"; status=1; \
	  fi; \
	done; \
	printf "$$results"; \
	exit $$status

# scan shift
# the final netlists once the layout flow has written them, else the placed ones
SCAN_NETLIST_INGEST ?= $(firstword $(wildcard $(INGEST_BUILD)/final.v) $(INGEST_BUILD)/4_place.v)
SCAN_NETLIST_DRB ?= $(firstword $(wildcard $(DRB_BUILD)/final.v) $(DRB_BUILD)/4_place.v)
SCAN_NETLISTS_ingest = $(SCAN_NETLIST_INGEST)
SCAN_NETLISTS_drb = $(SCAN_NETLIST_DRB) $(SCAN_NETLIST_INGEST)
SCAN_SHIFT_BUILD = $(TESTS_BUILD)/scan_shift
SCAN_SHIFT_TIMEOUT ?= 1800

CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM).v

# the simulator exits 1 on a failed chain, and the judge still writes its
# table, so both run before the status is returned
define scan_shift
	rm -rf $(SCAN_SHIFT_BUILD)/$(1)
	mkdir -p $(SCAN_SHIFT_BUILD)/$(1)
	python3 tests/scan_shift/chains.py trace --top $(1) $(foreach netlist,$(SCAN_NETLISTS_$(1)),--netlist $(netlist)) \
	  $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--models $(model)) --out $(SCAN_SHIFT_BUILD)/$(1)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLISTS_$(1)) \
	  $(SCAN_SHIFT_BUILD)/$(1)/scan_dut.sv +incdir+$(SCAN_SHIFT_BUILD)/$(1) tests/scan_shift/scan_shift_tb.sv \
	  > $(SCAN_SHIFT_BUILD)/$(1)/files.f
	status=0; \
	timeout $(SCAN_SHIFT_TIMEOUT) $(SIMULATE_NETLIST) -f $(SCAN_SHIFT_BUILD)/$(1)/files.f --top scan_shift_tb \
	  > $(SCAN_SHIFT_BUILD)/$(1)/simulation.log 2>&1 || status=$$?; \
	python3 tests/scan_shift/chains.py judge --level $(1) --out $(SCAN_SHIFT_BUILD)/$(1) \
	  --log $(SCAN_SHIFT_BUILD)/$(1)/simulation.log --report $(SCAN_SHIFT_BUILD)/$(1)/shift.rpt || status=1; \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_SHIFT_BUILD)/$(1)/simulation.log; fi; \
	exit $$status
endef

scan-shift-ingest:
	$(call scan_shift,ingest)

scan-shift-drb:
	$(call scan_shift,drb)

scan-shift:
	@status=0; \
	$(TESTS_MAKE) scan-shift-ingest || status=1; \
	$(TESTS_MAKE) scan-shift-drb || status=1; \
	cat $(SCAN_SHIFT_BUILD)/ingest/chains.rpt $(SCAN_SHIFT_BUILD)/ingest/shift.rpt \
	  $(SCAN_SHIFT_BUILD)/drb/chains.rpt $(SCAN_SHIFT_BUILD)/drb/shift.rpt > $(TESTS_BUILD)/scan_shift.rpt || status=1; \
	exit $$status

# flat timing
# each level's netlist and parasitics from its whole sign-off run, one mode
# and corner a session
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/drb
FLAT_PARTITION_RUN ?= $(SIGNOFF_OUT)/ingest
FLAT_BUILD = $(TESTS_BUILD)/flat_timing
FLAT_TIMEOUT ?= 1800
# the cells' Liberty that both levels are timed with, the variant's at the
# ECO level
FLAT_CELL_LIB_SLOW ?= $(CELL_LIB_SLOW)
FLAT_CELL_LIB_FAST ?= $(CELL_LIB_FAST)
FLAT_LIBS_slow = $(FLAT_CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
FLAT_LIBS_fast = $(FLAT_CELL_LIB_FAST) $(SRAM_LIB_FAST)
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# a session exits 1 only when it cannot time, and writes its misses into
# the report, so that every mode and corner is seen
$(FLAT_BUILD)/%.rpt: FORCE
	mkdir -p $(FLAT_BUILD)
	rm -f $@ $(FLAT_BUILD)/clock_$*.txt
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PARTITION_RUN=$(FLAT_PARTITION_RUN) \
	  FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" FLAT_SDC=constraints/drb_$(call flat_mode,$*).sdc \
	  FLAT_REPORT=$@ $(if $(filter func_%,$*),FLAT_CLOCK_REPORT=$(FLAT_BUILD)/clock_$*.txt) \
	  timeout $(FLAT_TIMEOUT) $(PNR) -log $(FLAT_BUILD)/$*.log tests/flat_timing.tcl

flat-timing: $(addprefix $(FLAT_BUILD)/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
	cat $^ > $(TESTS_BUILD)/flat_timing.rpt
	status=0; \
	for report in $^; do \
	  tail -n 1 $$report | grep -qx PASS || status=1; \
	done; \
	exit $$status

clock-report: $(FLAT_BUILD)/func_slow.rpt $(FLAT_BUILD)/func_fast.rpt
	cat $(FLAT_BUILD)/clock_func_slow.txt $(FLAT_BUILD)/clock_func_fast.txt > $(TESTS_BUILD)/clock_report.txt

.PHONY: FORCE
FORCE:

# targets that sign-off does not measure
# the floorplan check exits 1 on any miss, and its report is judged here
TARGETS_BUILD = $(TESTS_BUILD)/targets
TARGETS_TOP_DEF ?= $(firstword $(wildcard $(DRB_BUILD)/final.def) $(DRB_BUILD)/4_place.def)
TARGETS_PARTITION_DEF ?= $(INGEST_BUILD)/4_1_global.def
TARGETS_TIMEOUT ?= 600
TARGETS_SIGNOFF = --signoff ingest=$(SIGNOFF_OUT)/ingest/report.json --signoff drb=$(SIGNOFF_OUT)/drb/report.json
TARGETS_NETLISTS =

targets-check:
	rm -rf $(TARGETS_BUILD)
	mkdir -p $(TARGETS_BUILD)
	$(DRB_ENV) CHECK_LEVEL=drb CHECK_DEF=$(TARGETS_TOP_DEF) CHECK_REPORT=$(TARGETS_BUILD)/floorplan_drb.rpt \
	  timeout $(TARGETS_TIMEOUT) $(PNR) -log $(TARGETS_BUILD)/floorplan_drb.log tests/floorplan_check.tcl || true
	$(INGEST_ENV) CHECK_LEVEL=ingest CHECK_DEF=$(TARGETS_PARTITION_DEF) CHECK_REPORT=$(TARGETS_BUILD)/floorplan_ingest.rpt \
	  CHECK_RESET_LOADS=$(INGEST_RESET_LOADS) \
	  timeout $(TARGETS_TIMEOUT) $(PNR) -log $(TARGETS_BUILD)/floorplan_ingest.log tests/floorplan_check.tcl || true
	python3 tests/targets.py $(TARGETS_SIGNOFF) $(TARGETS_NETLISTS) \
	  --floorplan ingest=$(TARGETS_BUILD)/floorplan_ingest.rpt --floorplan drb=$(TARGETS_BUILD)/floorplan_drb.rpt \
	  --out $(TESTS_BUILD)/targets.rpt

# the ECO level
# the same checks on the kit update's layouts, its sign-off runs and the
# variant's Liberty, each in a build folder of its own
ECO_TESTS_BUILD = $(BUILD)/tests_eco
ECO_TOP_RUN ?= $(SIGNOFF_OUT)/drb_eco
ECO_PARTITION_RUN ?= $(SIGNOFF_OUT)/ingest_eco
ECO_TESTS_VARS = TESTS_BUILD=$(ECO_TESTS_BUILD) \
  SCAN_NETLIST_INGEST=$(INGEST_ECO_BUILD)/final.v SCAN_NETLIST_DRB=$(DRB_ECO_BUILD)/final.v \
  FLAT_TOP_RUN=$(ECO_TOP_RUN) FLAT_PARTITION_RUN=$(ECO_PARTITION_RUN) \
  FLAT_CELL_LIB_SLOW=$(ECO_CELL_LIB_SLOW) FLAT_CELL_LIB_FAST=$(ECO_CELL_LIB_FAST)
OWN_CHECKS_ECO = scan-shift-eco x-check-eco flat-timing-eco targets-check-eco

.PHONY: own-checks-eco scan-shift-eco x-check-eco flat-timing-eco targets-check-eco

own-checks-eco:
	@status=0; \
	for check in $(OWN_CHECKS_ECO); do \
	  if $(TESTS_MAKE) $$check; then \
	    results="$$results$$check: pass\n"; \
	  else \
	    results="$$results$$check: FAIL\n"; status=1; \
	  fi; \
	done; \
	printf "$$results"; \
	exit $$status

scan-shift-eco:
	$(TESTS_MAKE) scan-shift $(ECO_TESTS_VARS)

flat-timing-eco:
	$(TESTS_MAKE) flat-timing $(ECO_TESTS_VARS)

# the bench's smoke run on the ECO netlists of both levels, from unknown in
# four states: no control output may stay unknown once reset has acted
X_CHECK_ECO = $(ECO_TESTS_BUILD)/x_check

x-check-eco:
	rm -rf $(X_CHECK_ECO)
	mkdir -p $(X_CHECK_ECO)
	printf '%s\n' $(BENCH_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(DRB_ECO_BUILD)/final.v $(INGEST_ECO_BUILD)/final.v \
	  $(BENCH_FILES) > $(X_CHECK_ECO)/files.f
	tests/run_bench.sh $(X_CHECK_ECO)/runs 0 +test=smoke -- \
	  $(SIMULATE_NETLIST) -f $(X_CHECK_ECO)/files.f --top drb_tb --seed 1

targets-check-eco:
	$(TESTS_MAKE) targets-check $(ECO_TESTS_VARS) TARGETS_TOP_DEF=$(DRB_ECO_BUILD)/final.def \
	  TARGETS_SIGNOFF="--signoff ingest=$(ECO_PARTITION_RUN)/report.json --signoff drb=$(ECO_TOP_RUN)/report.json" \
	  TARGETS_NETLISTS="--netlist ingest=$(INGEST_ECO_BUILD)/final.v --netlist drb=$(DRB_ECO_BUILD)/final.v"
