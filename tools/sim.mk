POPPY ?= poppy
POPPY_BUILD = $(BENCH_BUILD)/poppy
POPPY_FLAGS = --top drb_tb --threads 1 --build-threads $(THREADS) --cache $(POPPY_BUILD)/cache
RANDOM_START_SEEDS ?= 1 2 3

$(POPPY_BUILD)/files.f: $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) > $@

.PHONY: bench-poppy bench-random-start x-check

# the bench in four states
bench-poppy: $(POPPY_BUILD)/files.f
	tests/run_bench.sh $(POPPY_BUILD)/runs 0 . -- $(POPPY) sim -f $< $(POPPY_FLAGS) --seed 1

# the reset runs with every flop of drb drawn at random at time zero
bench-random-start: $(POPPY_BUILD)/files.f
	for seed in $(RANDOM_START_SEEDS); do \
	  tests/run_bench.sh $(POPPY_BUILD)/random_start_$$seed 0 'test=reset' -- \
	    $(POPPY) sim -f $< $(POPPY_FLAGS) --seed $$seed \
	    --two-state=random:$$seed --two-state-module drb || exit 1; \
	done

# no control output unknown once reset has acted
x-check: $(POPPY_BUILD)/files.f
	tests/run_bench.sh $(POPPY_BUILD)/x_check 0 +test=smoke -- $(POPPY) sim -f $< $(POPPY_FLAGS) --seed 1
