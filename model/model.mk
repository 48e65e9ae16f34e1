MODEL_OUT     ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_RUN      = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) sh model/run.sh

.PHONY: model model-clean

model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	@# allocator cycle, two pages, reserve 0: overflow reachable and counted
	@$(MODEL_RUN) alloc_r0 allocator_cycle pass \
	    N_PAGES=2 RESERVE=0 MAX_HITS=5
	@# allocator cycle, default reserve (2 + 2): needs 5 pages to be reachable
	@$(MODEL_RUN) alloc_rdef allocator_cycle pass \
	    N_PAGES=5 RESERVE=4 MAX_HITS=6
	@# one page below the default reserve is still enough
	@$(MODEL_RUN) alloc_rmin allocator_cycle pass \
	    N_PAGES=4 RESERVE=3 R_DEFAULT=3 MAX_HITS=6
	@# two pages below is not: the no-overflow property must fail
	@$(MODEL_RUN) alloc_rlow allocator_cycle \
	    'invariant "default reserve: never overflow" failed' \
	    N_PAGES=4 RESERVE=2 R_DEFAULT=2 MAX_HITS=6
	@# messages, default reserve (2): never overflow
	@$(MODEL_RUN) msg_rdef drb_messages pass \
	    RESERVE=2 MAX_HITS=3 MAX_TOTAL=5
	@# messages, reserve 0: overflow reachable and counted
	@$(MODEL_RUN) msg_r0 drb_messages pass \
	    RESERVE=0 MAX_HITS=3 MAX_TOTAL=5
	@echo "model: all runs as expected (summary: $(MODEL_OUT)/summary.txt)"

model-clean:
	rm -rf $(MODEL_OUT)
