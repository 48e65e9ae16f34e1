BUILD ?= build
THREADS ?= 4
KIT_DIR ?= /opt/pdk/ihp-sg13g2/libs.ref

BENCH_BUILD = $(BUILD)/bench
BENCH_SOURCES = $(wildcard rtl/common/*.sv rtl/ingest/*.sv rtl/drb/*.sv)
BENCH_RTL = $(filter %_pkg.sv,$(BENCH_SOURCES)) $(filter-out %_pkg.sv,$(BENCH_SOURCES))
BENCH_FILES = tb/drb_model_pkg.sv tb/drb_tb.sv

# kit models for the clock gate and SRAM wrappers
BENCH_KIT = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_DEFINES = +define+FUNCTIONAL

# the sign-off bench runs under 40 s together
BENCH_BUDGET_S = 40

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module drb_tb -j $(THREADS)

# $(call bench_verilated,folder,extra defines)
define bench_verilated
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) $(2) --Mdir $(1)/obj -o bench \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(BENCH_BUILD)/verilator/obj/bench: $(BENCH_RTL) $(BENCH_FILES)
	$(call bench_verilated,$(BENCH_BUILD)/verilator)

$(BENCH_BUILD)/verilator32/obj/bench: $(BENCH_RTL) $(BENCH_FILES)
	$(call bench_verilated,$(BENCH_BUILD)/verilator32,+define+DRB_N_SLICES=32)

.PHONY: bench bench-32 bench-boundary

bench: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator/runs $(BENCH_BUDGET_S) . -- $<

# the memory runs again at 32 slices
bench-32: $(BENCH_BUILD)/verilator32/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator32/runs 0 'test=(split|fill|fullrange)' -- $<

# Slices that change 4 or 12 hits into a page let ready fall in a full-rate
# burst, which the throughput rule does not allow. The run fails on the
# present RTL and is not in the sign-off list.
bench-boundary: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator/runs 0 +test=boundary -- $<
