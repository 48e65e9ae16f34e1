BUILD ?= build
THREADS ?= 4
KIT_DIR ?= /opt/pdk/ihp-sg13g2/libs.ref

BENCH_BUILD = $(BUILD)/bench
BENCH_SOURCES = $(wildcard rtl/common/*.sv rtl/ingest/*.sv rtl/drb/*.sv)
BENCH_RTL = $(filter %_pkg.sv,$(BENCH_SOURCES)) $(filter-out %_pkg.sv,$(BENCH_SOURCES))
BENCH_FILES = tb/drb_model_pkg.sv tb/drb_tb.sv

# The SRAM write checks and the register block's input check bind into the
# design, which the sign-off bench may not reach, so only these builds carry
# them. +sram_writes and +reg_block_inputs make the bench insist on them.
BENCH_MONITOR = tb/sram_write_monitor.sv tb/reg_block_monitor.sv
BENCH_MONITOR_ARGS = +sram_writes +reg_block_inputs

# kit models for the clock gate and SRAM wrappers
BENCH_KIT = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_DEFINES = +define+FUNCTIONAL

# the sign-off bench runs under 40 s together
BENCH_BUDGET_S = 40

# The simulator's C++ is compiled at -O2 in place of its default -Os. The
# design's evaluation takes nearly all of a run, and -O2 takes about a
# quarter off it for a minute more of build.
VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module drb_tb -j $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

# $(call bench_verilated,folder,extra defines)
define bench_verilated
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) $(2) --Mdir $(1)/obj -o bench \
	  $(BENCH_KIT) $(BENCH_RTL) $(filter %_pkg.sv,$(BENCH_FILES)) $(BENCH_MONITOR) \
	  $(filter-out %_pkg.sv,$(BENCH_FILES)) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(BENCH_BUILD)/verilator/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MONITOR) tb/bench.mk
	$(call bench_verilated,$(BENCH_BUILD)/verilator)

$(BENCH_BUILD)/verilator32/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MONITOR) tb/bench.mk
	$(call bench_verilated,$(BENCH_BUILD)/verilator32,+define+DRB_N_SLICES=32)

.PHONY: bench bench-32 bench-boundary bench-skew

bench: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator/runs $(BENCH_BUDGET_S) . -- $< $(BENCH_MONITOR_ARGS)

# the rate and memory runs again at 32 slices
bench-32: $(BENCH_BUILD)/verilator32/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator32/runs 0 'test=(workload|boundary|mixed|split|fill|fullrange)' -- $< $(BENCH_MONITOR_ARGS)

bench-boundary: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator/runs 0 +test=boundary -- $< $(BENCH_MONITOR_ARGS)

# Ports skewed in time order, whose rate is measured and not guaranteed, so
# the run stays outside the sign-off list.
bench-skew: $(BENCH_BUILD)/verilator/obj/bench $(BENCH_BUILD)/verilator32/obj/bench
	tests/run_bench.sh $(BENCH_BUILD)/verilator/runs 0 +test=skew -- $< $(BENCH_MONITOR_ARGS)
	tests/run_bench.sh $(BENCH_BUILD)/verilator32/runs 0 +test=skew -- $(word 2,$^) $(BENCH_MONITOR_ARGS)
